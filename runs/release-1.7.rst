release-1.7: the hand-off package
=================================

Release 1.7 puts the README in the statement of work's form: what the
design is, one small layout picture, one table of targets against measured
results, the status and the main commands, in 100 lines. The release
history moved to ``doc/releases.rst``, the full list of open items to
``doc/open_items.rst``, and the command and folder tables to
``doc/usage.rst``. The specification now shows the layout pictures of A0,
A1 and the grade, and the integration notes list the open items that the
chip must act on. Run record release-1.6 gives the path in its log excerpt
relative to the checkout.

What was run
------------

Only the README, ``doc/`` and ``runs/`` changed since release 1.6, so no
RTL, constraint, flow script, setting, check or CI file did. Sign-off's
design check names ``doc/specification.rst`` as the design's document and
checks only that it exists. At the release commit::

  $ git diff --name-only 0f61c87 c4e10f3
  README.md
  doc/integration.rst
  doc/open_items.rst
  doc/releases.rst
  doc/specification.rst
  doc/usage.rst
  runs/grade-1200.rst
  runs/hold-01.rst
  runs/release-1.6.rst
  runs/release-1.7.rst
  runs/runs.rst

The release's figures are therefore those of the release run of 1.6
(commit 0f61c87, run record release-1.6), and ``make signoff`` was not run
again.

Figures read from release 1.6's run
-----------------------------------

The README's table gives some figures that release 1.6 did not quote. They
were read from the sign-off reports and the final netlists of the release
run of 0f61c87, whose final DEFs equal those of the recorded runs.

Worst output paths and the clk port register skew, from sign-off's slack and
clocks checks (functional mode; A0 ``puttyroot_eco``, A1 ``puttyroot_a1``,
grade ``puttyroot_1200_eco``)::

  A0     output_setup/func/SS   0.12894 ns, u_corrector.m_axis_tdata[42] to m_axis_tdata[42]
  A0     output_hold/func/FF    0.049879 ns, u_rs_decoder.correction[0][9][6] to scan_out[7]
  A0     port_skew/func/SS/clk  0.0091997 ns (at most 0.04545); 0 of 149 port registers over
  A1     output_setup/func/SS   0.12911 ns, u_corrector.m_axis_tdata[42] to m_axis_tdata[42]
  A1     output_hold/func/FF    0.049686 ns, u_rs_decoder.correction[0][9][6] to scan_out[7]
  A1     port_skew/func/SS/clk  0.0091805 ns (at most 0.04545); 0 of 149 port registers over
  grade  output_setup/func/SS   0.064754 ns, u_rs_decoder.gamma[0][2][8] to scan_out[6]
  grade  output_hold/func/FF    0.049519 ns, u_corrector.entry_mask[2][21] to scan_out[4]
  grade  port_skew/func/SS/clk  0.016121 ns (at most 0.04165); 0 of 149 port registers over

The routing check of each of the three levels reads ``0 nets above M7``.
The IR check gives the drop of each rail::

  A0     drop/VDD 0.67586 %, drop/VSS 0.81229 % (at most 2)
  A1     drop/VDD 0.67586 %, drop/VSS 0.81229 % (at most 2)
  grade  drop/VDD 0.619 %, drop/VSS 0.73771 % (at most 2)

The Vt mix of A1's final DEF, from the release run's log (A0's reads the
same, and the grade's is in run record grade-1200)::

  vt_mix: 61955 standard cells in build/puttyroot_a1/layout/final.def (taps, fill and decaps left out)
    SLVT      267    0.4%
    RVT     53265   86.0%
  vt_mix: PASS

The scan-shift logs of the final netlists give the chain lengths, and every
chain passed::

  A0     chains 0 to 6 of 862 flops, chain 7 of 856            6,890 flops
  A1     chain 5 of 865 flops, the others as A0                6,893 flops
  grade  chains 0 to 6 of 862 flops, chain 7 of 859            6,893 flops

The chains hold every flip-flop but the free spares, which hang on no
chain: the final netlists hold 83 spare flip-flops on A0, 80 of them free
on A1, and 82 on the grade. They also hold 782 clock-gate cells each
(ICGx1): 717 LVT and 65 RVT on A0 and A1, 579 LVT and 203 RVT on the grade.

Checked by hand
---------------

Every figure of the README's table and prose was compared, by hand, with
its source: ``runs/signoff.csv`` for slack, throughput, latency, die,
synthesized cells and power; run records grade-1200, metal-a1, spares-01
and release-1.6 and the rows place-22 to eco-06 of ``runs/runs.rst`` for
the own checks' figures and the placed and final cells; and the release
run's reports, logs and netlists for the figures above. Every file that the
README names exists in the checkout, and every make target that the README
and ``doc/usage.rst`` name exists in the Makefile or its includes. The
commits, runs and figures of ``doc/releases.rst`` were compared with the run
records and with the README of each release in the history.

The comparison found, and this release fixed before its commit: the
verdict row had given the release run's 32 checks under the recorded runs,
which passed 31 without the lock check; the source sentence had named run
record spares-01 for the clock slew and Vt shares, which it does not hold;
the scan row had not said that the free spare flip-flops are on no chain;
the port row had not named the reset and scan budgets, on which the
grade's worst output setup and every worst output hold end; the throughput
had been given at 1,100 MHz, where the bench measures it at 909 ps
(3,805.4 MB/s at exactly 1,100 MHz, 4,151.4 at 1,200 MHz, which the
specification's section Speed grade 1,200 MHz had given as 4,153); and release
1.0's figures had been given the release commit in place of the RTL's,
fbbd761. The figures of ``doc/open_items.rst``, ``doc/integration.rst``
and ``doc/specification.rst`` were moved or kept, not compared again,
beyond those that the README also gives.

While the documents were checked with docutils, three tables that an
earlier release had left malformed were set right: the grade's port
budgets in the specification, and one row each in run records grade-1200
and hold-01. Every ``.rst`` file in ``doc/``, ``runs/`` and ``tb/`` now
parses without an error. A search of the tree for a build machine's paths
found one, in run record release-1.6. Two other absolute paths stand in
files that the bounds of this release keep unchanged: the default ``HOME``
of ``.ci/run`` and a scratch folder in an example command of the testbench
notes; neither names a checkout or a build folder.

CI
--

CI (``.ci/run`` with an empty ``HOME``, from a fresh clone of c4e10f3
beside the specification's limits, with an empty build folder) passed in
832 s, 13.9 minutes, with no other run on the machine. Its last lines for
each level and its verdict::

  SIGNOFF PARTIAL puttyroot (not signed off): 5 passed; not run: gatesim, size, equiv, ...
  SIGNOFF PARTIAL puttyroot (not signed off): 5 passed; not run: design, bench, coverage, ...
  SIGNOFF PARTIAL puttyroot_a1 (not signed off): 3 passed; not run: coverage, mutants, ...
  SIGNOFF PARTIAL puttyroot_a1 (not signed off): 4 passed; not applicable: placement; not run: ...
  SIGNOFF PARTIAL puttyroot_1200 (not signed off): 3 passed; not run: coverage, mutants, ...
  SIGNOFF PARTIAL puttyroot_1200 (not signed off): 4 passed; not applicable: placement; not run: ...
  check_floorplan: PASS
  check_floorplan: PASS
  1 passed, 0 failed

PARTIAL is sign-off's verdict for a run with ``--only`` or ``--early``,
which leaves the other checks to ``make signoff``. The equivalence checks
found A0's and the grade's placed netlists equal to the RTL, with
``scan_en`` held at 0.

Release 1.7 is commit c4e10f3. The commits after it change only documents
and run records.
