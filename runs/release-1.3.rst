release-1.3: make signoff with the release bars from a clean checkout
=====================================================================

This run took a fresh clone of commit ef2bd64 into a folder beside the
specification's limits, which now hold the testbench too, so that
sign-off's lock check applied, with ``build/`` linked to an empty folder,
through ``make signoff SIGNOFF_FLAGS=--release`` on a machine of 15 cores
with 8 threads pinned. Every stage was built from the committed files:
synthesis, the floorplan, placement, clock trees with the scan chains put in
tree order, routing with the one hold repair, the routing ECO and the final
stage of the block, the leakage-recovery ECO and the hand-off views. With
the two whole sign-off runs and the project's own checks it took 46
minutes::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS puttyroot: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS puttyroot_eco: 32 passed; not applicable: antenna, levels
  rtl-bench: every bench passed
  XCHECK PASS
  SCAN SHIFT PASS
  vt_mix: PASS
  clock report: every corner and mode passed
  Hot tiles (busiest of M4 to M7 over 70% of its tracks): 62
  hold report: PASS, 819 hold buffers
  hold report: PASS, 819 hold buffers
  signoff: every step passed

Both records compared the runs' figures with ``runs/signoff.csv`` as
written by signoff-09 and signoff-eco-03 (run record hold-01), and the
figures were the same: setup +75.5 ps and hold +3.2 ps for the block,
+15.7 ps and +4.7 ps after the ECO, power 44.68 and 44.10 mW, 9,378.4 um2 of
cells, 56,498 synthesized cells and a die of 26,916 um2. The final DEF of
the block was identical, byte for byte, to that of signoff-09. The rebuilt
check compared the committed LEF and three Liberty files with the ones the
run wrote.

The own checks were the three RTL benches (28 runs), the four-state check of
the RTL, the synthesized netlist and both final netlists, the scan shift
through all eight chains of both final netlists (856 to 862 flops each),
the Vt mix of both levels, the clock reports of both levels (worst clock
slew 52.5, 45.8 and 43.3 ps at SS, TT and FF), the slack report of the
block, the congestion and unit maps of the block, whose pictures were
identical, byte for byte, to the ones committed in ``doc/``, and the
hold-buffer reports of both levels: 819 hold buffers each (197 on scan-in
pins, 622 on functional D pins, none on SRAM inputs), equal to the repair's
own count.

CI (``.ci/run`` with an empty ``HOME``, from a fresh clone of ef2bd64 with
an empty build folder) passed in 10 minutes: ``1 passed, 0 failed``.

Release 1.3 is commit ef2bd64. The commits after it change only documents
and run records.
