release-1.9: make signoff with the release bars from a clean checkout
=====================================================================

The run took a fresh clone of commit 5a78b70 into a folder beside the
specification's limits, so that sign-off's lock check applied, with
``build/`` linked to an empty folder, through ``make signoff
SIGNOFF_FLAGS=--release`` on a machine of 15 cores with 8 threads pinned.
The machine had been replaced since the grade's layout of run record
grade-sram-clock was made, and the run built every stage from the committed
files: A0's block, its leakage recovery, views and tape-out files,
revisions A1 and A2 with their views, and the 1,200 MHz grade (its design
file, synthesis at 833 ps, layout to GDS, its leakage recovery and views).
It took 130 minutes.

With ``--release`` every sign-off run compared its main figures with
``runs/signoff.csv`` (the record check) and allowed nothing open;
``signoff/pending`` is empty. The grade's rows were those that runs
signoff-1200-03 and signoff-1200-eco-03 wrote (commit 5a78b70).

The run ended with every step passed (excerpt, in the order of the log)::

  SIGNOFF PASS puttyroot: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS puttyroot_eco: 32 passed; not applicable: antenna, levels
  rtl-bench: every bench passed
  tapeout: PASS, this build gives the files of revision A0
  SIGNOFF PASS puttyroot_a1: 32 passed; not applicable: antenna, levels
  a1-checks: every check passed
  a1-rtl-bench: every bench passed
  tapeout: PASS, this build gives the files of revision A1
  SIGNOFF PASS puttyroot_a2: 32 passed; not applicable: antenna, levels
  a2-checks: every check passed
  a2-rtl-bench: every bench passed
  tapeout: PASS, this build gives the files of revision A2
  SIGNOFF PASS puttyroot_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS puttyroot_1200_eco: 32 passed; not applicable: antenna, levels
  hold report: PASS, 871 hold buffers
  grade-checks: every check passed
  hold report: PASS, 871 hold buffers
  grade-eco-checks: every check passed
  a2-rtl-bench: every bench passed
  signoff: every step passed

This report names the level runs of this run signoff-1200-04 and
signoff-1200-eco-04. The final DEF of the grade's block is identical, byte
for byte, to that of run record grade-sram-clock (SHA-256 beginning
4116526709ed2dad), and the three tape-out checks show that A0, A1 and A2
are the databases of release 1.8. A0's, A1's and A2's figures equal those
of signoff-eco-04, signoff-a1-01 and signoff-a2-01.

Figures of the grade
--------------------

==================================  =========================  ===========================
Figure                              Block (signoff-1200-04)    ECO (signoff-1200-eco-04)
==================================  =========================  ===========================
Setup at SS / hold at FF            +36.3 / +1.8 ps            +19.4 / +6.0 ps
Outputs at SS / FF                  +128.1 / +38.0 ps          +90.3 / +47.2 ps
clk port register skew at SS        15.4 ps                    15.3 ps
Static IR drop, VDD / VSS           0.62% / 0.52%              0.62% / 0.52%
Leakage at TT                       0.864 mW                   0.803 mW
Workload power at TT                47.9 mW                    47.3 mW
Throughput, latency                 4,153 MB/s, 1,770          4,153 MB/s, 1,770
Synthesized and final cells         56,627, 62,325             56,627, 62,325
Wire length                         458,639 um                 458,639 um
==================================  =========================  ===========================

The block's worst drop on both rails now lies at the upper syndrome RAM
(``VDD`` 4.33 mV and ``VSS`` 3.62 mV at ``u_syn_ram0``), not at a clock
buffer under a halo. The hold report of both levels counts 871 buffers and
none on an SRAM input.

The hand-off level's rows in ``runs/signoff.csv`` had come from a database
whose wire length, 459,104 um, is not the block's (run record
grade-sram-clock). This run's figures of that level lie within the record
check's bounds of them (setup +19.4 against +19.8 ps, hold +6.0 against
+5.1 ps, within 16.7 ps; wire length 0.1% and power 0.03% off). After the
run, ``signoff run signoff/puttyroot_1200_eco.toml --record`` on the run's
build (run signoff-1200-eco-05) gave SIGNOFF PASS with 31 checks (the
record check not applicable) and wrote the level's rows again with the same
figures as this run: +19.4 ps of setup, +6.0 ps of hold, 458,639 um of wire
and 9,415.5 um2 of cells.

``make grade-picture`` drew ``doc/layout_1200.png`` from a build of commit
5a78b70 in the working checkout, whose final DEFs of both grade levels are
identical to the run's.

CI
--

``.ci/run`` from a fresh clone of 5a78b70, with an empty HOME and build
folder, ran after the release run had ended, with no other run on the
machine, and passed::

  1 passed, 0 failed
  ci exit 0 in 635 s

that is 10.6 minutes.
