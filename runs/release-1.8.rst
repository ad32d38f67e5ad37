release-1.8: make signoff with --record from a clean checkout
=============================================================

The run took a fresh clone of commit 1fd937d into a folder beside the
specification's limits, so that sign-off's lock check applied, with
``build/`` linked to an empty folder, through ``make signoff
SIGNOFF_FLAGS=--record`` on a machine of 15 cores with 8 threads pinned. The
machine had been replaced since release 1.7, and the run built every stage
from the committed files: A0's block, its leakage recovery, views and
tape-out files, revisions A1 and A2 with their views, and the 1,200 MHz
grade (its design file, synthesis at 833 ps, layout to GDS, its leakage
recovery and views). It took 164 minutes.

The run wrote its figures instead of comparing them (``--record``),
because ``runs/signoff.csv`` had no row for ``puttyroot_a2`` and the grade's
rows were those of its previous layout. The rows that it wrote for
``puttyroot``, ``puttyroot_eco`` and ``puttyroot_a1`` equal the committed
ones, and both tape-out checks passed, so A0 and A1 are the databases of
release 1.7.

The run ended with every level signed off and two own checks failed
(excerpt, in the order of the log)::

  SIGNOFF PASS puttyroot: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS puttyroot_eco: 31 passed; not applicable: antenna, levels, record
  rtl-bench: every bench passed
  tapeout: PASS, this build gives the files of revision A0
  SIGNOFF PASS puttyroot_a1: 31 passed; not applicable: antenna, levels, record
  a1-checks: every check passed
  a1-rtl-bench: every bench passed
  tapeout: PASS, this build gives the files of revision A1
  SIGNOFF PASS puttyroot_a2: 31 passed; not applicable: antenna, levels, record
  a2-checks: every check passed
  a2-rtl-bench: every bench passed
  SIGNOFF PASS puttyroot_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS puttyroot_1200_eco: 31 passed; not applicable: antenna, levels, record
  hold report: FAIL: 34 hold buffers on SRAM inputs, over 11
  grade-checks: hold-report FAIL
  hold report: FAIL: 30 hold buffers on SRAM inputs, over 11
  grade-eco-checks: hold-report FAIL
  signoff: FAIL in 2 steps:
    own checks of puttyroot_1200
    own checks of puttyroot_1200_eco

This report names the level runs of this run signoff-a2-01,
signoff-1200-02 and signoff-1200-eco-02. The two failed steps are the
grade's hold report, whose bound of 11 buffers on the SRAM inputs the new
layout exceeds (run record grade-a2); every other check of both grade
levels passed. The final DEFs of A2 and of both grade levels are identical,
byte for byte, to those of the working builds that run records metal-a2
and grade-a2 describe.

After the run, ``make tapeout-manifest TAPEOUT_REVISION=A2
TAPEOUT_RUN=signoff-a2-01`` wrote ``tapeout/A2.sha256`` from the run's build,
and ``make a2-picture`` and ``make grade-picture`` drew
``doc/layout_a2.png`` and ``doc/layout_1200.png`` from it. The commits after
1fd937d change the CI target (A2's bench left to the grade's CI), the
tools' guide, documents and run records.

CI
--

``.ci/run`` from a fresh clone of 1fd937d, with an empty HOME and build
folder, passed in 21.1 minutes while this run shared the machine, over the
20 minutes that CI has. Both A2's CI and the grade's built A2's bench, over
8 minutes each, so A2's CI now runs the design check alone (commit
55031f0). A first run of 55031f0 beside the grade's sign-off was stopped
after the kernel ended a compile of the bench for want of memory. ``.ci/run`` from a fresh clone of 55031f0, started while
the run's last own checks ran for their final four minutes, then passed
alone::

  1 passed, 0 failed
  ci exit 0 in 800 s

that is 13.3 minutes.
