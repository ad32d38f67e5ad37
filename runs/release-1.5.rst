release-1.5: make signoff with the release bars from a clean checkout
=====================================================================

This run took a fresh clone of commit 5e6d6b3 into a folder beside the
specification's limits, so that sign-off's lock check applied, with
``build/`` linked to an empty folder, through ``make signoff
SIGNOFF_FLAGS=--release`` on a machine of 15 cores with 8 threads pinned.
Every stage was built from the committed files: the block, the
leakage-recovery ECO and the A0 views and tape-out files, then revision A1
(the patched copies of the RTL, bench and model, the A1 synthesis with the
spare flops' names, the metal patch on the A0 database and its GDS) and its
views. With the three whole sign-off runs and the project's own checks it
took 57 minutes::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS puttyroot: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  lock         3 of 3 items passed, 1 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS puttyroot_eco: 32 passed; not applicable: antenna, levels
  rtl-bench: every bench passed
  clock report: every corner and mode passed
  Hot tiles (busiest of M4 to M7 over 70% of its tracks): 75
  hold report: PASS, 1043 hold buffers
  spare report: PASS, 709 spares free and as fixed at placement, 1454 control registers within 15.0 um of a spare flip-flop
  tapeout: PASS, this build gives the files of revision A0
  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  lock         3 of 3 items passed, 1 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS puttyroot_a1: 32 passed; not applicable: antenna, levels
  XCHECK PASS
  SCAN CHAINS PASS
  SCAN SHIFT PASS
  clock report: every corner and mode passed
  hold report: PASS, 1043 hold buffers
  vt_mix: PASS
  spare report: PASS, 35 spares in use as eco/a1/spares.tsv lists them, 674 spares free, all 709 as fixed at placement, 1454 control registers within 15.0 um of a spare flip-flop as placed
  a1-checks: every check passed
  a1-rtl-bench: every bench passed
  tapeout: PASS, this build gives the files of revision A1
  signoff: every step passed

The three records compared the runs' figures with ``runs/signoff.csv`` as
written by signoff-10, signoff-eco-04 and signoff-a1-01, and the figures
were the same. The final DEFs of the three levels were identical, byte for
byte, to those of the recorded runs, and the compressed DEF and netlist of
each revision matched ``tapeout/A0.sha256`` and ``tapeout/A1.sha256``, so a
build of the release commit gives both taped-out databases. The rebuilt
checks compared the committed LEF and Liberty views of A0 (``views/``) and
A1 (``views/a1/``) with the ones the run wrote. The faults checks of the A1
level planted an unlisted used spare and a moved spare, and both own checks
failed on them.

The own checks were the RTL benches of A0 and of A1, the four-state check
of the RTL, the synthesized netlist and the three final netlists, the scan
shift through all eight chains of the three final netlists (on A1 with the
three threaded spare flops), the Vt mix, clock and hold-buffer reports of
the three levels, the slack report and the congestion and unit maps of the
block, the spare-cell reports of A0's two levels and of A1 (with the patch's
table), and the tape-out checks of both revisions. The layout pictures are
drawn by ``make picture`` and ``make a1-picture``, which ``make signoff``
does not run.

CI (``.ci/run`` with an empty ``HOME``, from a fresh clone of 77d50c8,
which differs from 5e6d6b3 in run records only, with an empty build folder)
passed in 8 minutes, with its four targets two at a time: ``1 passed, 0 failed``.

Release 1.5 is commit 5e6d6b3. The commits after it change only documents
and run records.
