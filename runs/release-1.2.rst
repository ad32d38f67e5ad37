release-1.2: make signoff with the release bars from a clean checkout
=====================================================================

This run took a fresh clone of commit 26f91f1 into a folder beside the
specification's limits, so that sign-off's lock check applied, with
``build/`` linked to an empty folder, through ``make signoff
SIGNOFF_FLAGS=--release`` on a machine of 15 cores with 8 threads pinned.
Every stage was built from the committed files: synthesis, the floorplan,
placement, clock trees, routing, the routing ECO and the final stage of the
block, the leakage-recovery ECO and the hand-off views. With the two whole
sign-off runs and the project's own checks it took 51 minutes::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS puttyroot: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS puttyroot_eco: 32 passed; not applicable: antenna, levels
  rtl-bench: every bench passed
  XCHECK PASS
  SCAN SHIFT PASS
  vt_mix: PASS
  clock report: every corner and mode passed
  Hot tiles (busiest of M4 to M7 over 70% of its tracks): 78
  signoff: every step passed

Both records compared the runs' figures with ``runs/signoff.csv`` as
written by signoff-08 and signoff-eco-02, and the figures were the same:
setup +49.9 ps and hold +5.8 ps for the block, +19.1 ps and +7.9 ps after
the ECO, power 44.93 and 44.33 mW, 56,498 synthesized cells and a die of
26,916 um2. The layouts built from an empty folder are therefore those of
release 1.1. The rebuilt check compared the committed LEF and three Liberty
files with the ones the run wrote.

The own checks were the three RTL benches (schedule, deadline and hazard,
28 runs), the four-state check of the RTL, the synthesized netlist and both
final netlists, the scan shift through all eight chains of both final
netlists, the Vt mix of both levels, the clock reports of both levels
(worst clock slew 53.7, 46.7 and 43.4 ps at SS, TT and FF, at
``u_data_bank3``'s clock pin), the slack report of the block, and the
congestion and unit maps of the block. The maps' pictures were identical,
byte for byte, to the ones committed in ``doc/``.

An earlier run of the same command, from a clone of commit 23e6463 (before
the RTL benches and maps) with an empty build folder, also ended with both
levels SIGNOFF PASS (30 and 32 checks, lock applied) and every own check
passing, in 45 minutes.

Release 1.2 is commit 26f91f1. The commits after it change only documents
and run records.
