release-1.6: make signoff with the release bars from a clean checkout
=====================================================================

Each run took a fresh clone of the release candidate into a folder beside
the specification's limits, so that sign-off's lock check applied, with
``build/`` linked to an empty folder, through ``make signoff
SIGNOFF_FLAGS=--release`` on a machine of 15 cores with 8 threads pinned.
Every stage was built from the committed files: A0's block, its leakage
recovery, views and tape-out files, revision A1 and its views, and then the
1,200 MHz grade (its design file, synthesis at 833 ps, layout to GDS, its
leakage recovery and views).

First run, commit 58bb4b5
-------------------------

All five whole sign-off runs passed, with their records compared, and so did
every own check but one (paths in the excerpt are relative to the
checkout)::

  SIGNOFF PASS puttyroot: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS puttyroot_eco: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS puttyroot_a1: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS puttyroot_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS puttyroot_1200_eco: 32 passed; not applicable: antenna, levels
  xcheck: simulating 3 sources with the kit's cell models, log in build/puttyroot_1200/checks/xcheck_rtl/xcheck.log
  tb/xcheck_tb.sv:49: error: no module, interface, program or primitive is named puttyroot
  grade-checks: xcheck FAIL
  signoff: FAIL in 1 steps:

``make grade-checks`` ran each check through ``eval``, which parsed the
grade's make command a second time. The quoted lists of the grade's RTL
files and layout inputs were split there, so the grade's make received one
RTL file, the package, and took the other files as targets (330 lines of
``Nothing to be done for 'rtl/...'``). The four-state check of the grade's
RTL then simulated the package alone. The other checks read only built
files, and passed. The targets were written again without ``eval``, each
entry of the list split by the shell into a target and its variables with
no value that holds a space (commit 0f61c87), and both grade check targets
passed in the working build. The run took 116 minutes. Its final DEFs of
all five levels were identical to those of the recorded runs.

Second run, commit 0f61c87
--------------------------

The run took 104 minutes and ended ``signoff: every step passed``::

  SIGNOFF PASS puttyroot: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS puttyroot_eco: 32 passed; not applicable: antenna, levels
  tapeout: PASS, this build gives the files of revision A0
  SIGNOFF PASS puttyroot_a1: 32 passed; not applicable: antenna, levels
  a1-checks: every check passed
  tapeout: PASS, this build gives the files of revision A1
  PASS  frozen       4 of 4 items passed, 191 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS puttyroot_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  rebuilt      5 of 5 items passed, 1 s
  PASS  faults       1 of 1 items passed, 4 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS puttyroot_1200_eco: 32 passed; not applicable: antenna, levels
  check_floorplan: PASS
  hold report: PASS, 1097 hold buffers
  spare report: PASS, 702 spares free and as fixed at placement, 1457 control registers within 15.0 um of a spare flip-flop
  grade paths: PASS
  grade-checks: every check passed
  grade-eco-checks: every check passed
  a1-rtl-bench: every bench passed
  signoff: every step passed

Each record compared its run's figures with ``runs/signoff.csv`` as
written by signoff-10, signoff-eco-04, signoff-a1-01, signoff-1200-01 and
signoff-1200-eco-01, and the figures were the same. The final DEFs of the
five levels were identical, byte for byte, to those of the recorded runs,
and both revisions' tape-out files matched their checksums. The rebuilt
checks compared the committed LEF and Liberty views of A0, A1 and the grade
with the ones the run wrote, and the grade's LEF with A0's. The own checks
were those of release 1.5 on A0 and A1, and on both grade levels the
floorplan check, the four-state checks of the grade's RTL, synthesis and
final netlists, scan shift, the Vt mix, clock, slack, map, hold, spare and
path reports, and the RTL benches at 833 ps.

CI (``.ci/run`` with an empty ``HOME``, from a fresh clone of ea6d5c5,
which differs from the release commit in documents and ``make signoff``'s
check targets only, with an empty build folder) passed in 15.7 minutes with
its five targets two at a time, while a whole sign-off run shared the
machine: ``1 passed, 0 failed``.

Release 1.6 is commit 0f61c87. The commits after it change only documents
and run records.

