Puttyroot-ECC releases
======================

Each release of Puttyroot-ECC is one commit of the repository. Its figures
come from whole sign-off runs that wrote them into ``runs/signoff.csv``, and
a release run compares them: ``make signoff SIGNOFF_FLAGS=--release`` from
a clean checkout of the release commit, with the release bars of sign-off
and, from release 1.2 on, an empty build folder and sign-off's lock check
against the specification's limits. Each release's run record says which
commits after the release commit change only documents and run records.

=======  ==============  ===================================================  ==========================
Release  Commit          Figures from                                          Run record
=======  ==============  ===================================================  ==========================
1.0      69bdab6         signoff-06, signoff-eco-01 (commit fbbd761)          release-1.0
1.1      43dd9e4         signoff-08, signoff-eco-02 (flow of commit 5af1801)  release-1.1
1.2      26f91f1         signoff-08, signoff-eco-02 (layouts of release 1.1)  release-1.2
1.3      ef2bd64         signoff-09, signoff-eco-03 (flow of commit 9c8e585)  release-1.3, hold-01
1.4      0d52355         signoff-10 (commit 90cab6b), signoff-eco-04          release-1.4, spares-01
                         (commit da92923)
1.5      5e6d6b3         signoff-a1-01 (commit ed8937d), A0 as in 1.4         release-1.5, metal-a1
1.6      0f61c87         signoff-1200-01, signoff-1200-eco-01 (commit         release-1.6, grade-1200
                         57eae59), A0 and A1 as in 1.5
1.7      c4e10f3         the release run of 1.6, of commit 0f61c87            release-1.7
1.8      30bfb1f         the release run of 1.8 with ``--record``, of commit  release-1.8, metal-a2,
                         1fd937d                                              grade-a2
1.9      eb7fd73         the release run of 1.9 with the release bars, of     release-1.9,
                         commit 5a78b70                                       grade-sram-clock
=======  ==============  ===================================================  ==========================

Release 1.9
-----------

Release 1.9 closes the grade's hold report and signs every level off with
the release bars again. The function of every revision is unchanged.

- The grade's upper syndrome RAM was clocked 13 ps after the registers that
  feed its write data at FF, because legalization pushed its clock buffers
  to either side of both syndrome RAMs, and hold repair put 34 buffers on
  its inputs (30 on the hand-off level), over the bound of 11 that revision
  A0 sets. The clock-tree script now hangs an SRAM whose inputs would keep
  less hold than a floor on a higher tap; the grade sets 15 ps, both its
  syndrome RAMs hang four levels above the leaves and are clocked 11.5 and
  20.7 ps ahead of their registers, and no hold buffer stands on an SRAM
  input. The grade's SRAM clock buffers also stand clear of the rows under
  the macros' halos, where one had raised the static drop on ``VSS`` to
  1.03%, over the block's share of 1.0%.
- The routing ECO no longer repairs hold, which no layout of the flow needs
  now; the repair stands in ``flow/eco_hold_repair.tcl``, which no target
  runs, and ran inside the routing ECO at commit 30bfb1f.
- ``make signoff`` checks A2's tape-out files, as it checks A0's and A1's.
- Release 1.8 was run with ``--record`` only; release 1.9's run applies the
  release bars, with the record check against the grade's new rows.
  A0, A1 and A2 keep their databases, which the three tape-out checks show.

Release 1.8
-----------

Release 1.8 is revision A2, which mends two faults of the register interface
that A0, A1 and the grade share, and the grade laid out again with A2's
function. The decode path is unchanged.

- A write or read whose VALIDs a master in reset withdrew while READY was
  high was still performed, because the slave raised its request on VALIDs
  sampled one edge before the handshake. A2's slave passes the register
  file only an access that transferred, told by the VALIDs sampled at the
  handshake edge, and returns to idle with no response after one that did
  not. A master reset could otherwise change CTRL.enable, IRQ_ENABLE or a
  counter, or lose an interrupt cause, with a write it never made.
- A counter could be restarted only by a write, so a read followed by a
  clear lost every event counted in between. A2's read returns the
  count and restarts the counter in the same cycle, keeping that cycle's
  increment.
- A2 is a metal-only patch of A1's database with 10 spares, proved equal to
  A2's RTL and signed off as the level ``puttyroot_a2``. Its bench is A1's
  with both faults tested inside the twelve runs.
- The grade carries A2's function. Its new layout needed a routability
  target of 0.85 for global routing to close without overflow, and the
  routing ECO now repairs hold where detailed routing leaves an end short,
  which took the grade's block from -2.4 to +5.1 ps at FF (its previous
  layout held +0.3 ps). The routing stage removes an earlier run's
  congestion reports, which had stopped a second run.
- The interface states the mended rules, the AXI4-Lite timing from VALID to
  response, the edges at which the causes and counters follow their port
  events, ``irq`` in ``axil_rst_n``, the last handshake in ``rst_n`` and
  the three ports that reach logic unregistered.
- CI checks A2's synthesis and bench in place of A1's.

Release 1.7
-----------

Release 1.7 changes the hand-off package only. Chip integration reads the
README first, and by release 1.6 it had grown to 355 lines and five
pictures and opened with the latest release's news. The statement of work
asks for a short README that opens with what the design is, one small
layout picture and a table of targets against measured results, so the
README now has that form, in under 100 lines. What it held moved to
``doc/``:

- this page, with the release history,
- ``doc/open_items.rst``, the full list of open items, each with the run or
  the reasoning behind it,
- ``doc/usage.rst``, the command and folder tables,
- the pictures of A0, A1 and the 1,200 MHz grade, now shown in the
  specification's sections Floorplan, Revision A1 and Floorplan and pins
  (of the grade), beside the maps that it already showed.

The integration notes gained a section on the open items that the chip
must act on. The run records quote no path of a build machine: the one log
excerpt that did (run record release-1.6) gives its path relative to the
checkout.

Only the README, ``doc/`` and ``runs/`` changed, so no RTL, constraint,
flow script, setting, check or CI file did. The figures of release 1.7 are
therefore those of the release run of 1.6 (commit 0f61c87, run record
release-1.6), whose five layouts equal those of the recorded runs. The
README's table also gives figures that release 1.6 did not quote: the
worst output paths, the skew at the port registers, the IR drop of each
rail, the top routing layer, the scan chains, the clock gates and A1's Vt
shares. They were read from the logs, reports and final netlists of that
release run (run record release-1.7). CI passed from a clean checkout of
the release commit in 13.9 minutes (run record release-1.7).

Release 1.6, the 1,200 MHz grade
--------------------------------

Release 1.5 ran every level at 1,100 MHz. A controller with faster flash
channels needs the same decoder at 1,200 MHz with the same frame period of
1,184 cycles and latency of 1,770 cycles, so that a channel carries
4,153 MB/s. Release 1.6 builds that grade as a layout of its own that drops
into A0's place in the chip, and signs off its block and its leakage
recovery as two more levels.

- The grade is revision A1's function, built from ``rtl/`` with the RTL
  patch of ``eco/a1/`` and synthesized at 833 ps with the block's script
  and settings, with no RTL change. Its design file gives clk 0.833 ns and
  axil_clk 1.666 ns, so that sign-off's bench, workload, power and IR drop
  run at the grade's periods (design review G5).
- ``constraints/1200/`` holds the SDC of each mode, with the same absolute
  port budgets, uncertainty and derates, and ``flow/grade_1200.tcl`` the
  layout settings. ``scripts/grade.mk`` runs the block's flow, leakage
  recovery, views and own checks with them. Every script that reads an SDC
  takes it from a variable whose default is A0's file (G4).
- The floorplan keeps A0's core and macros and copies every pin from A0's
  abstract, so the grade's LEF equals ``views/puttyroot.lef`` and sign-off's
  frozen check holds its outline, pins, pin order and ports to A0's final
  DEF. Its cells fill 48.07% of the core at the floorplan (G1, G2).
- It closed on its first layout: setup at SS +37.5 ps on the block and
  +17.4 ps after the leakage recovery, hold at FF +0.3 and +4.2 ps, with
  no SRAM clock skew (G3).
- A0's own checks run on both grade levels with the grade's constraints.
  The hold-buffer report now fails over 2,250 buffers or over 11 on the
  SRAM inputs, the spare report unless the spares are 1 to 2% of the cells,
  and ``make grade-paths`` reports the plan's path classes.
- The block's share of the IR-drop limit is fixed at 1.0% of the 2% a rail,
  the chip's at the rest (integration notes, section Power).
- ``make signoff`` signs off five levels and CI adds the grade's placement,
  equivalence, floorplan, lock, design and bench checks.

The first release run (commit 58bb4b5) passed all five sign-offs, but the
grade's RTL four-state check failed, because its check target split a quoted
file list. The second, of commit 0f61c87, passed everything in 104 minutes.

Release 1.5, revision A1
------------------------

Release 1.4 was revision A0, the tape-out base, but no metal revision had
been signed off, no proof of a patched netlist had finished, and no used
spare was scanned. Firmware also needed a new interrupt cause, recovered
(IRQ_STATUS and IRQ_ENABLE bit 3), for a frame that only the outer code
could correct. Release 1.5 makes that change as revision A1, in metal only,
and signs it off as a third level, ``puttyroot_a1``.

- ``flow/a1_patch.tcl`` starts from the A0 database, checked against
  ``tapeout/A0.sha256``, and connects 35 of the 709 spares in 7 control
  clusters. ID reads 0x50520101. Sign-off's frozen check found 0 cells
  added, removed, resized or moved and the base layers kept.
- Each new flip-flop takes the clock leaf of the A0 register of its field
  and is threaded into scan chain 5, which grows to 865 flip-flops.
- The A1 synthesis names each register that a spare flip-flop takes over
  after that spare, so that sign-off's equivalence checks and the project's
  own prove the patched netlist against the A1 RTL.
- ``eco/a1/`` holds the RTL, bench and model changes as patches, so
  ``rtl/``, ``tb/`` and ``model/`` stay at A0 and a build still gives the
  A0 database. ``make signoff`` checks the tape-out files of both revisions.

Setup and hold stayed at +23.4 and +4.5 ps and leakage at 0.799 mW.

Release 1.4, revision A0
------------------------

A block that goes to tape-out must carry what a later metal-only revision
needs, and release 1.3 had none of it. Release 1.4 designs that in as
revision A0, with the function and the targets of release 1.3 held.

- 709 LVT spare cells in 38 control and 7 datapath clusters, planned from
  the placed registers, with every control register within 10.9 um of a
  spare flip-flop, and ``make spare-report``, which fails unless every
  spare is free and where placement fixed it.
- A metal-programmable revision field in ID bits 7:0, from a tie-high and
  a tie-low cell a bit.
- ``tapeout/A0.sha256``, the checksums of the A0 DEF and netlist, and
  ``make tapeout-check``, which fails unless a build gives exactly those
  files.
- A trial metal change on the A0 database, judged by sign-off's frozen
  check (run record metal-01).
- The outline of release 1.3 held for every revision.

The hold buffers rose from 819 to 1,043 and the hot tiles from 62 to 75,
with setup +65.1 / +23.4 ps and hold +2.3 / +4.5 ps on the block and the
ECO level.

Release 1.3, the hold buffers
-----------------------------

Release 1.2 had 4,507 hold buffers, 7% of the block's cells, which cost
area and power and crowded the SRAM pin channels. Release 1.3 removed them
at their causes, with the outline, timing and function held.

- ``make hold-report`` gives the hold buffers by endpoint class and by the
  mode and corner that needs them.
- Hold is repaired once, on global routes after the two clock trees are
  balanced, and only where an endpoint misses the 5 ps margin.
- Each SRAM is clocked about 30 ps before the registers that drive it at
  FF, so no SRAM input needs a hold buffer.
- The scan chains are put in the clock tree's order once the tree is built.
- The clock-gate cell is taken off the dont_use lists that the RVT bar had
  put it on.

The hold buffers fell to 819, the placed cells from 65,215 to 61,756 and
the workload power from 44.93 to 44.68 mW.

Release 1.2, verification
-------------------------

Release 1.1 left verification weaknesses open. Release 1.2 closed them with
the RTL and the layouts unchanged.

- ``make schedule-bench`` measures every figure and step of the
  specification's section Schedule on stress sequences (design review T6).
  The bound moved from 1,562 to 1,567 cycles, 53 inside the deadline.
- ``make cutoff-bench`` drives every cut-off case of the section Decode
  deadline (T7).
- The deadline bench and a data bank hazard bench (``make hazard-bench``)
  kill three mutant survivors.
- ``make congestion-map`` and ``make unit-map`` put the floorplan's maps in
  the flow.

Release 1.1, the 48% outline
----------------------------

Release 1.0's core was sized to the outline planned for 48,000 placed
cells, so the netlist of about 60,000 filled 53.3% of it. Release 1.1 lays
the same RTL out at 48.00% of a 25,477 um2 core, in a die of
207.7 x 129.6 um (26,916 um2, aspect 1.60), with a floorplan check that
holds 48% within half a point. The clock report reads the slew at every
clock-tree pin at SS, TT and FF and fails over 60 ps, which release 1.0
broke (106.4 ps), so the trees are built to 50 ps and each SRAM is clocked
from a BUFx12 halfway to its feed. Both levels closed again.

Release 1.0
-----------

The first release signed off the block, ``puttyroot``, and its leakage
recovery, ``puttyroot_eco``, at 1,100 MHz: setup +58.4 and +20.0 ps at SS,
hold +7.6 and +8.9 ps at FF, 3,805.8 MB/s and 1,770 cycles of latency,
leakage 0.862 mW before the recovery and 0.798 mW after, with 87.7% RVT.
The RTL was frozen at commit fbbd761.
