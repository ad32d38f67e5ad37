release-1.4: make signoff with the release bars from a clean checkout
=====================================================================

This run took a fresh clone of commit 0d52355 into a folder beside the
specification's limits, so that sign-off's lock check applied, with
``build/`` linked to an empty folder, through ``make signoff
SIGNOFF_FLAGS=--release`` on a machine of 15 cores with 8 threads pinned.
Every stage was built from the committed files: synthesis with the revision
field, the held floorplan, placement with the spare cells, clock trees,
routing, the routing ECO and the final stage of the block, the
leakage-recovery ECO, the hand-off views and the A0 tape-out files. With the
two whole sign-off runs and the project's own checks it took 46 minutes::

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
  Hot tiles (busiest of M4 to M7 over 70% of its tracks): 75
  hold report: PASS, 1043 hold buffers
  hold report: PASS, 1043 hold buffers
  spare report: PASS, 709 spares free and as fixed at placement, 1454 control registers within 15.0 um of a spare flip-flop
  spare report: PASS, 709 spares free and as fixed at placement, 1454 control registers within 15.0 um of a spare flip-flop
  tapeout: PASS, this build gives the files of revision A0
  signoff: every step passed

Both records compared the runs' figures with ``runs/signoff.csv`` as
written by signoff-10 and signoff-eco-04 (run record spares-01), and the
figures were the same: setup +65.1 ps and hold +2.3 ps for the block,
+23.4 ps and +4.5 ps after the ECO, power 44.56 and 44.00 mW, 9,437.6 um2 of
cells, 56,593 synthesized cells and a die of 26,916 um2. The final DEFs of
both levels were identical, byte for byte, to those of signoff-10 and
signoff-eco-04, and the compressed A0 DEF and netlist matched the checksums
in ``tapeout/A0.sha256``, so a build of the release commit gives the
taped-out database. The rebuilt check compared the committed LEF and three
Liberty files with the ones the run wrote.

The own checks were the three RTL benches, the four-state check of the RTL,
the synthesized netlist and both final netlists, the scan shift through all
eight chains of both final netlists, the Vt mix of both levels, the clock
reports of both levels, the slack report of the block, the congestion and
unit maps of the block, whose pictures were identical, byte for byte, to the
ones committed in ``doc/``, the hold-buffer reports of both levels (1,043
each), the spare-cell reports of both levels and the tape-out check. The
layout picture is drawn by ``make picture``, which ``make signoff`` does not
run.

CI (``.ci/run`` with an empty ``HOME``, from a fresh clone of cadb24a, which
differs from 0d52355 in documents only, with an empty build folder) passed
in 11 minutes: ``1 passed, 0 failed``.

Release 1.4 is commit 0d52355. The commits after it change only documents
and run records.
