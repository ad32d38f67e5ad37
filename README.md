# Puttyroot-ECC

**Release 1.6 is commit 0f61c87: a 1,200 MHz speed grade of revision A1's
function, in revision A0's outline and pins.** Its figures come from
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of the release
commit with an empty build folder, beside the specification's limits, so
that sign-off's lock check applied (run record release-1.6), and from the
whole sign-off runs signoff-1200-01 and signoff-1200-eco-01 that recorded
the grade's figures (run record grade-1200). A0 and A1 are those of release
1.5 (signoff-10, signoff-eco-04 and signoff-a1-01), rebuilt exactly. The
commits after 0f61c87 change only run records and documents. CI
(`.ci/run`, empty `HOME` and build folder) passed in 15.7 minutes.

## What changed since release 1.5, and why

Release 1.5 (commit 5e6d6b3, run record release-1.5) signed off revision A1
in metal only on the A0 database, and every level ran at 1,100 MHz. A
controller with faster flash channels needs the same decoder at 1,200 MHz,
with the same frame period of 1,184 cycles and latency of 1,770 cycles, so
one channel carries 4,153 MB/s. Release 1.6 builds that grade as a layout of
its own that drops into A0's place in the chip, and signs off its block and
its leakage recovery as two more levels.

- **The grade's function is A1's.** It is built from `rtl/` with the RTL
  patch of `eco/a1/`, synthesized at 833 ps by the block's synthesis script
  and settings, with no RTL change. The A1 bench and model check it at
  833 ps: the grade's design file gives clk 0.833 ns and axil_clk 1.666 ns
  (`make grade-design`), so sign-off's bench, workload, power and IR drop run
  at the grade's periods (design review G5).
- **Its own constraints and settings.** `constraints/1200/` holds the SDC of
  each mode (833 and 1,666 ps, resets and scan at 333.2 and 666.4 ps, the
  same absolute port budgets, uncertainty and derates), and
  `flow/grade_1200.tcl` the layout settings that `flow/config.tcl` reads
  last. `scripts/grade.mk` runs the block's flow, leakage recovery, views and
  own checks with them into `build/puttyroot_1200` and
  `build/puttyroot_1200_eco`. Every script that reads an SDC takes it from a
  variable whose default is A0's file (G4).
- **A0's footprint.** The floorplan keeps A0's core and macros and copies
  every pin from A0's abstract by name, so the pin placer does not run (G2).
  The grade's LEF equals `views/puttyroot.lef`, and sign-off's frozen check
  holds its outline, pins, pin order and ports to A0's final DEF. Its cells
  fill 48.07% of the core at the floorplan, within a window of 0.5 points
  that the grade's settings give (G1).
- **Closed on the first layout.** Setup at SS is +37.5 ps on the block and
  +17.4 ps after the leakage recovery, hold at FF +0.3 and +4.2 ps. The
  plan's path classes closed by synthesis at 833 ps and the flow's sizing,
  with 1.1% SLVT on the block, no clock skew and the SRAM clock taps as in
  A0 (G3).
- **Checks on both grade levels.** A0's own checks run on both grade levels
  with the grade's constraints (`make grade-checks`, `make grade-eco-checks`,
  `make grade-rtl-bench`). The hold-buffer report now fails over 2,250
  buffers or over 11 on the SRAM inputs, the spare report unless the spares
  are 1 to 2% of the cells, and `make grade-paths` reports the plan's path
  classes. The unit map gives each unit's SLVT and RVT share.
- **A fixed IR-drop share.** The block has 1.0% of the 2% a rail, the chip
  the rest, and every level meets it (integration notes, section Power).
- **Five levels.** `make signoff` builds and signs off `puttyroot`,
  `puttyroot_eco`, `puttyroot_a1`, `puttyroot_1200` and `puttyroot_1200_eco`,
  with the tape-out checks of A0 and A1. CI adds the grade's placement,
  equivalence, floorplan, lock, design and bench checks and `--early` on its
  synthesis netlist.

| Figure (sign-off, TT power) | A0, `puttyroot_eco` (signoff-eco-04) | A1, `puttyroot_a1` (signoff-a1-01) | Grade block, `puttyroot_1200` (signoff-1200-01) | Grade ECO, `puttyroot_1200_eco` (signoff-1200-eco-01) |
|---|---|---|---|---|
| Period of clk | 909 ps | 909 ps | 833 ps | 833 ps |
| Setup at SS / hold at FF, both modes | +23.4 / +4.5 ps | +23.4 / +4.5 ps | +37.5 / +0.3 ps | +17.4 / +4.2 ps |
| Cells synthesized / placed / final | 56,593 / 60,456 / 61,955 | 56,949 / A0's / 61,955 | 56,603 / 60,325 / 62,441 | 56,603 / 60,325 / 62,441 |
| Utilization at the floorplan | 48.01% | 48.01% | 48.07% | 48.07% |
| Hold buffers (SRAM inputs) | 1,043 (11) | 1,043 (11) | 1,097 (9) | 1,097 (9) |
| SLVT / RVT share | 0.4% / 86.0% | 0.4% / 86.0% | 1.1% / 0.4% | 0.6% / 80.7% |
| Leakage at TT | 0.799 mW | 0.799 mW | 0.863 mW | 0.803 mW |
| Workload power at TT | 44.00 mW | 44.01 mW | 47.6 mW | 47.0 mW |
| Static IR drop, VDD / VSS (block share 1.0%) | 0.68% / 0.81% | 0.68% / 0.81% | 0.62% / 0.74% | 0.62% / 0.74% |
| Clock slew, worst at SS | 52.7 ps | 52.7 ps | 57.9 ps | 57.9 ps |
| Port registers from the mean at SS | 8.5 ps | 8.5 ps | 18.9 ps | 18.9 ps |
| Throughput, latency | 3,805.8 MB/s, 1,770 | 3,805.8 MB/s, 1,770 | 4,153 MB/s, 1,770 | 4,153 MB/s, 1,770 |
| Coverage, mutants | 98.0/97.1%, 29/30 and 19/20 | the same | the same | the same |

## The block

Puttyroot-ECC is the hard decoder of one flash channel: a generalized
concatenated code of binary BCH rows over GF(2^10) with Reed-Solomon codes
down the frame's syndromes. It takes a 4 KB frame as 592 beats of 64 bits,
corrects up to 4, 6 or 8 errors a row at three levels, and sends 512 data
beats and a status beat 1,770 cycles after the first input beat. It is one
flat ASAP7 macro, `puttyroot`, for 1,100 MHz at the slow corner, with four
256x64 data banks and two 128x64 syndrome RAMs. Revision A0 is its
leakage-recovered level, `puttyroot_eco`, and revision A1, `puttyroot_a1`,
is a metal-only patch of that database. The 1,200 MHz grade,
`puttyroot_1200` and its leakage-recovered level `puttyroot_1200_eco`, is
A1's function in a layout of its own with A0's outline and pins.

![Routed layout of puttyroot](doc/layout.png)

The picture is the routed layout of run signoff-10 (revision A0, commit
90cab6b): the two syndrome RAMs stacked at 20% of the width and
the four data banks in two back-to-back pairs along the north edge, with
their hatched pin channels, the stream input on the west edge and the output
on the east. The spare cells and the revision field's tie cells are drawn in
magenta. Power straps and signal wires are hidden. The leakage-recovered
level has the same placement and wires.

![Revision A1 with the used spares](doc/layout_a1.png)

Revision A1 (run signoff-a1-01, commit ed8937d) has the same placement: the
35 spares that its patch uses are drawn in cyan, the free ones in magenta,
in the clusters around the register file and the AXI4-Lite slave at the
middle of the south edge.

![The 1,200 MHz grade](doc/layout_1200.png)

The 1,200 MHz grade (run signoff-1200-eco-01, commit 57eae59) has A0's
outline, macros, grid and pins, and a placement of its own. Its 702 spares
are drawn in magenta.

**Status: signed off.** All five levels, `puttyroot`, `puttyroot_eco`
(revision A0), `puttyroot_a1` (revision A1), `puttyroot_1200` and
`puttyroot_1200_eco` (the 1,200 MHz grade), end SIGNOFF PASS with the
release bars and the lock check applied, from a clean checkout with an
empty build folder, each with its record compared (run record release-1.6),
and every own check passes: the RTL benches of both revisions and of the grade,
the four-state and scan-shift checks, clock, hold-buffer, path and
spare-cell reports of every final database, and the tape-out checks of A0
and A1. `signoff/pending` is empty.

![Track use of the routed layout](doc/congestion_map.png)

![Cells of the routed layout by unit](doc/unit_map.png)

The maps are drawn by `make congestion-map` and `make unit-map` from the
same layout (specification, section Floorplan).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, block | SIGNOFF PASS, release bars | PASS, 29 checks (30 with the lock check) | signoff-10, release-1.6 |
| Sign-off verdict, ECO level (A0) | SIGNOFF PASS, release bars | PASS, 31 checks (32 with the lock check) | signoff-eco-04, release-1.6 |
| Sign-off verdict, revision A1 | SIGNOFF PASS, release bars | PASS, 31 checks (32 with the lock check) | signoff-a1-01, release-1.6 |
| Revision A1 in metal only | no cell added, removed, resized or moved; base layers kept | 0, 0, 0, 0; 77 nets rerouted; frozen check PASS | signoff-a1-01 |
| Revision A1's function | equiv and rtl pass against the A1 RTL | both PASS (112 of 21,522 rtl points on random runs, as on A0) | signoff-a1-01 |
| Revision A1's leakage | within 1% of A0's ECO level (0.807 mW) | 0.799 mW | signoff-a1-01 |
| clk at SS, both modes, extracted | 909 ps, no negative slack | +65.1 ps block, +23.4 ps after the ECO | signoff-10, signoff-eco-04 |
| Hold at FF, both modes | no negative slack | +2.3 ps block, +4.5 ps after the ECO | signoff-10, signoff-eco-04 |
| Hold buffers | at most 2,250 in the block | 1,043 (205 scan-in, 823 functional D, 11 SRAM, 4 other), all three levels | `make hold-report`, spares-01 |
| Spare cells | 1 to 2% of the cells, every control register near a spare flip-flop | 709 (1.2%), control registers within 10.9 um (limit 15); free on A0, 35 in use on A1 as listed | `make spare-report`, `make a1-checks`, spares-01, metal-a1 |
| Sign-off verdict, 1,200 MHz grade | SIGNOFF PASS, release bars | PASS, 29 checks (30 with the lock check) | signoff-1200-01, release-1.6 |
| Sign-off verdict, grade's ECO level | SIGNOFF PASS, release bars | PASS, 31 checks (32 with the lock check) | signoff-1200-eco-01, release-1.6 |
| Grade in A0's place | A0's outline, pins, pin order and ports; the LEF equal to A0's | frozen check PASS against A0's final DEF; rebuilt check PASS against `views/puttyroot.lef` | signoff-1200-01, signoff-1200-eco-01 |
| clk at SS, grade, both modes | 833 ps, no negative slack | +37.5 ps block, +17.4 ps after the ECO | signoff-1200-01, signoff-1200-eco-01 |
| Hold at FF, grade, both modes | no negative slack | +0.3 ps block, +4.2 ps after the ECO | signoff-1200-01, signoff-1200-eco-01 |
| Grade throughput, latency | at least 4,150 MB/s; at most 1,780 cycles | 4,153 MB/s; 1,770 cycles, at 0.833 ns | signoff-1200-01, `test=workload` |
| Grade utilization | 48% at the floorplan, within half a point | 48.07% (cells 0.14% over A0's) | place-23 (`make check-floorplan`) |
| Grade Vt mix | SLVT at most 25%; RVT at least 35% after the ECO | SLVT 3.0% synthesized, 3.8% placed, 1.1% routed, 0.6% after the ECO; RVT 80.7% | `make grade-checks`, `make grade-eco-checks` |
| Grade hold buffers, spares | at most 2,250, SRAM rows at most 11; spares 1 to 2% | 1,097, 9; 702 spares, 1.12% | `make grade-checks` |
| Tape-out database | a build gives the files of each revision | equal to `tapeout/A0.sha256` and `tapeout/A1.sha256` | `make tapeout-check`, release-1.6 |
| Throughput | at least 3,800 MB/s | 3,805.8 MB/s | signoff-10, `test=workload` |
| Frame latency, equal for every frame | at most 1,780 cycles | 1,770 cycles | signoff-10, `test=workload` |
| Decode deadline | no frame late | bound 1,567 against 1,620, last level-3 pass measured at 1,194; no late frame in any run | specification, section Schedule; schedule-01; every bench run |
| RS decode, start to done | 100 and 80 cycles | 100 and 80 worst case, 98 and 80 in the stress sequences | unit bench of the decoder, specification; schedule-01 |
| Die area | 26,300 to 27,500 um2, the outline of release 1.3 | 26,916 um2, the same outline | signoff-10 |
| Die aspect | 1.52 to 1.68 | 1.60 | signoff-10 |
| Size | about 60,000 placed cells (56,593 synthesized), at most 120,000 | 60,456 placed with the spares, 61,955 after clock tree and hold repair | place-22, signoff-10 |
| Utilization | 48% at the floorplan, within half a point | 48.01% at the floorplan (the spares come later), 51.3% routed | place-22 (`make check-floorplan`), signoff-10 |
| Routing | no overflow, no marker | none, none; 75 hot tiles | signoff-10, `make congestion-map` |
| Static IR drop | 2% a rail, SRAMs at 2 mW, 1.0% for the block | 0.82% block, 0.81% after the ECO; grade 0.74% at both levels | signoff-10, signoff-eco-04, signoff-1200-01, signoff-1200-eco-01 |
| Clock slew, every clock-tree pin | 60 ps at SS, TT and FF, both modes | 52.7 ps at SS, 45.7 at TT, 42.3 at FF on A0 and A1; 57.9, 51.0 and 47.7 ps on the grade | `make clock-report`, spares-01, grade-1200 |
| Clock at SS | port registers within 30 ps of the mean | port registers within 8.4 ps of the mean (8.5 after the ECO); 18.9 ps on the grade | `make clock-report`, spares-01, grade-1200 |
| Power at the workload, TT | | 44.6 mW block, 44.00 mW after the ECO | signoff-10, signoff-eco-04 |
| Leakage at TT | not above the block's after the ECO | 0.859 mW before, 0.799 mW after | signoff-10, signoff-eco-04 |
| SLVT share | at most 25% of cells | 0.7% block, 0.4% after the ECO | `make vt-mix-final`, `make vt-mix-eco` |
| RVT share after leakage recovery | at least 35% of cells | 86.0% (53,265 of 61,955; the 709 LVT spares keep their flavour) | `make vt-mix-eco` |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 98.0% and 97.1%; 29 of 30, 19 of 20 | signoff-10 |

`runs/runs.rst` has every run and `runs/signoff.csv` the recorded figures.
Paths through the SRAMs rest on their typical-only Liberty, so those timing
figures are estimates, and the SRAMs' power is the Liberty figure plus the
2 mW that the specification adds.

## What is closed and what is open

Closed: the specification, reference model and testbench; all twelve bench
runs bit-exact against the model, with no late frame, on the RTL and on the
final netlists; the RS decoder within its cycle budgets; the schedule bound,
with every figure and step measured on the RTL (design review T6); the
cut-off at the decode deadline in every case that the specification defines
(T7); coverage and mutants, with three survivors killed by the RTL benches;
the outline at 48% utilization and its floorplan check; the congestion and
unit maps in the flow; the hold buffers, from 4,507 to 819 by their causes
in release 1.3, with the hold-buffer report in the flow; the spare cells of
revision A0 with their report, the metal-programmable revision field, the
kept checksums of the A0 database with the check that a build repeats them;
revision A1 made in metal only from the spares, with its new flops on their
fields' clock leaves and in scan, its function proved against the A1 RTL,
its own checks and tape-out checksums, and the method that decides a proof
of a patched netlist (design review A1-1 to A1-5); the clock slew at every
clock-tree pin, corner and mode; the 1,200 MHz grade in A0's outline and
pins, closed at 833 ps with its leakage recovery, its own constraints,
settings, design file and checks, and the review findings G1 to G5; the
whole flow to GDS and the whole sign-off of all five levels; the leakage-recovery ECO; the hand-off views
of both revisions and of the grade (`make views`, `make a1-views`,
`make grade-views`); the floorplan, scan
shift, four-state, Vt-mix, clock and slack checks. The RTL is frozen at
commit fbbd761 but for the revision field (commit f3893c6); revision A1's
changes are the patches in `eco/a1/`. `signoff/pending` is empty.

Open, as weaknesses rather than failed checks:
- The grade's block holds hold at FF by +0.3 ps, on a path between the
  clocks from the slave's `wdata[0]` to the register file's `ctrl_enable`,
  which carries 48 ps of hold uncertainty; its leakage-recovered level,
  the hand-off level, reads +4.2 ps. Its worst clock-tree pin slew at SS is
  57.9 ps at data bank 0's SRAM clock pin, 2.1 ps from the limit, and its
  port registers lie up to 18.9 ps from the mean arrival, against 8.5 ps on
  A0 (run record grade-1200).
- The grade's leakage recovery reaches 80.7% RVT, against A0's 86.0%,
  since the shorter period leaves fewer paths the slack of an RVT cell (the
  Chien search keeps 68.8%).
- The ID register does not tell the grade from A1, and the grade's
  Liberty views name the same cell, `puttyroot`, as A0's. The chip must
  record which grade it holds and read one set of views.
- The spare plan's choice of a site below a macro is used only by the
  grade, where four sequencer registers lie under the lower syndrome RAM.
- The grade's path classes and the A0 comparison come from the layout
  tool's timer on its own extraction (`make grade-paths`), not from
  sign-off's.
- The A0 DEF and netlist themselves are not in the repository, which the
  statement of work keeps free of routed databases and netlists: only their
  checksums are, and a metal revision starts from a build of
  commit 0d52355, which `make tapeout-check` has shown equal. The same holds
  for the A1 files and `tapeout/A1.sha256`. If the tools
  installed then no longer repeat the flow exactly, the files must come from
  the release run's build folder, which is kept outside the repository.
- The hold buffers rose from 819 to 1,043 and the hot tiles from 62 to 75
  (peak 90.4% on M7 in the Chien array) with the A0 netlist and the spares;
  11 buffers sit again on a syndrome RAM's write data. Hold at FF is +2.3 ps
  on the block. No cause was chased (run record spares-01).
- Revision A1 took 35 spares, most of the logic of the clusters around the
  register file (c02, c12 and c15 keep few gates), and two of its gates
  stand 11.2 and 12.6 um from what they serve, beyond the plan's 10 um. A
  later revision near the register file will reach further, and the next
  base revision's spare plan should give that unit more gates (specification,
  section Revision A1).
- The patch script names A0 nets as synthesis named them. That is safe only
  on the A0 database, which the script checks by its checksum before it
  changes anything.
- Sign-off's DRC deck runs on a sample of 55 of the die's 273 windows, of
  which at most one covers patch cells. The router and sign-off's routing
  check found no violation, but the deck has not judged most of the patch.
- Bit 3 of a late frame is checked on the RTL only, by the decode deadline
  bench, since no port can make a frame late. The mutant draw did not fall
  on bit 3's logic; directed faults stand in (specification, section Checks
  of A1 seen to fail).
- `axil_rst_n` leaves IRQ_STATUS and IRQ_ENABLE bit 3 as it leaves bits 2:0,
  since that reset keeps the core's registers; the bench checks that. Only
  `rst_n` clears them.
- The proofs hold `scan_en` at 0, so the threaded scan links rest on the
  scan-shift simulation and the shift timing. Chain 5 is now the longest,
  865 flops against 856 to 862, and its `scan_out` is inverted against A0.
  The scan check reads the patch's chain changes from the lines that the
  patch script writes, so a change of their wording needs the same change
  in `scripts/scan_chains.py` (an unreadable line fails the check).
- Free spare flip-flops hang on no clock tree and no scan chain. A patch
  wires a spare flop's clock to a leaf of its field's clock and threads it
  into a chain, as A1 does. The scan-chain checks tell free spare flops by
  their names (`spare_*`).
- CI runs its five targets two at a time to stay within 20 minutes with
  A1's and the grade's benches and early checks. From a fresh clone it took
  15.7 minutes while a whole sign-off run shared the machine, which leaves
  little room for another level.
- The locked testbench is A0's and expects ID 0x50520100. A1's bench is a
  patch of it, so each later revision needs its own patch.
- The routing stage's trim of the clock-balance buffers tries three
  threshold voltages for each kept buffer, so its time grows as 3 to the
  number of buffers; one scratch layout with ten such buffers did not end
  and was stopped (run record spares-01).
- 823 hold buffers stay on functional D pins: the stream and AXI4-Lite
  input registers are clocked after the mean arrival from which the inputs'
  minimum delay of 0 counts, the constraints give paths between the two
  clocks 48 ps of hold uncertainty, and paths between units cross gated
  trees. Clocking the stream input registers earlier moved the misses to the
  next stage and was not kept. 205 stay on scan-in pins, mostly where a
  chain passes from one unit's gated tree to another's (run record
  hold-01).
- Setup repair gives some of the 777 inferred clock gates the RVT flavour,
  so the clock network mixes two flavours of gate; clock slew and skew pass
  at every corner, and keeping the gates LVT cost 558 more hold buffers.
- The clock, slack and hold reports read the layout tool's own extraction
  and timer, not sign-off's: on the block of release 1.2, sign-off read
  setup 12.7 ps and hold 1.3 ps better (run record signoff-08).
- The static IR drop is 0.82% on VSS, worst at the SRAM clock buffer of
  data bank 2 near the mouth of its pin channel (0.69% on VDD, at a clock
  leaf buffer on the west edge). It stays well under the 2% limit, and the
  buffers were not moved.
- No sequence of frames that the directed rows allow reaches the bound's
  conditions: an older frame's last level-3 pass starts by cycle 1,194, so
  the column gaps, the level-3 pool waits and the younger frame's pass at
  level 3 were never above 0 and stay in the bound as derived (run record
  schedule-01).
- The RS decoder's arbitration between the two slots is never contended, in
  any run or by moving a frame's age (design review U4).
- The floorplan variants place-17 to place-20 were judged with maps from
  scripts outside the repository; the flow's maps agree on the release
  layout and on place-18, and read 112 hot tiles for place-19 against 109
  (run record place-17).
- The sign-off command's mutant draws run the port-level bench only, so
  they still count the survivors that the RTL benches kill. Logic that no
  input reaches is listed in the design review (U1 to U4) and the testbench
  notes, section Mutants, with what each reading rests on.

## Using the repository

You need the installed `signoff` command (the project's sign-off) and the
tools that `tools/README.rst` names, with their versions and the step each
one runs.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutants checks, the RTL benches, then synthesis, placement, equivalence, `signoff --early` and the floorplan check; for revision A1 the lock, design and bench checks and `signoff --early` on its synthesis netlist; for the grade its placement, equivalence and floorplan check, the lock, design and bench checks and `signoff --early` on its synthesis netlist |
| `make place` | Synthesis, floorplan, power grid, placement and scan stitching |
| `make final` | Every stage of `puttyroot` to its final database and GDS |
| `make leakage-eco` | The leakage-recovery ECO on the closed database, to its own GDS |
| `make views` | Hand-off views: GDS, LEF, SS, TT and FF Liberty, netlist, SPEF and SDC |
| `make signoff` | All five levels to GDS, their whole sign-off runs and the project's own checks; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make a1` | Revision A1: the patched copies of the RTL, bench and model, the A1 synthesis with the spare flops' names, and the metal patch on the A0 database to its GDS |
| `make grade`, `make grade-eco`, `make grade-views` | The 1,200 MHz grade: its design file, the block flow with the grade's constraints and settings on the A1 RTL to GDS, its leakage recovery, and its hand-off views |
| `make grade-checks`, `make grade-eco-checks`, `make grade-rtl-bench`, `make grade-paths`, `make grade-picture` | On both grade levels: the floorplan, four-state, scan shift, Vt mix, clock, slack, map, hold and spare checks; the RTL benches at 833 ps; the plan's path classes; the layout picture |
| `make a1-checks`, `make a1-rtl-bench`, `make a1-equivalence`, `make a1-views`, `make a1-picture` | On revision A1: four-state, scan shift with the threaded flops, clock, hold, Vt mix and spare reports; the RTL benches; equivalence of the patched netlist; hand-off views; the layout picture with the used spares in cyan |
| `make rtl-bench` | The RTL benches that read internal signals: `make schedule-bench`, `make cutoff-bench` and `make hazard-bench` |
| `make spare-report` | The spare cells of the final database (or of `SPARE_REPORT_DB`) by master and cluster with area and leakage at TT, each unit's distance to the nearest spare flip-flop, and a check that every spare is free and where placement fixed it |
| `make tapeout`, `make tapeout-check` | The compressed DEF and netlist of a revision from a build (`TAPEOUT_REVISION=A0`, `puttyroot_eco`, by default, or `A1`, `puttyroot_a1`), and their comparison with `tapeout/A0.sha256` or `tapeout/A1.sha256` |
| `make hold-report` | The hold buffers of the final database (or of `HOLD_REPORT_DB`) by endpoint class, by the mode and corner that needs them, with area and leakage at TT |
| `make congestion-map`, `make unit-map` | Track use by 2.7 um tile and layer with the count of hot tiles, and the cells by unit with their centroids and spans, of the final layout or of the DEF that `MAP_DEF` names, each as a text report and a picture |
| `make xcheck`, `make scan-shift-final`, `make vt-mix-eco`, `make slack-report`, `make clock-report`, `make check-floorplan` | Four-state reset check, scan shift through every chain, Vt mix, worst endpoints by unit, clock slew at every clock-tree pin by corner and mode, utilization at the floorplan |

Each stage rebuilds only when the content of its inputs changes, so a fresh
checkout over a kept build folder redoes only what changed. CI runs
`.ci/run`, which calls `make ci`.

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, microarchitecture, integration notes, design review |
| `rtl/` | The RTL, one module per file |
| `macros/` | Overwrite models of the two SRAM macros |
| `model/` | The reference model, the bench's scoreboard |
| `tb/` | The testbench, the RTL benches and the own check benches |
| `tapeout/` | Checksums of each taped-out revision's database |
| `tests/` | Directed error patterns with their generators' output, and the planted faults of the own checks |
| `eco/` | The changes of revision A1 as patches of the RTL, bench and model, and the table of the spares that its metal patch uses |
| `constraints/` | One SDC for each mode, and the grade's in `constraints/1200/` |
| `flow/` | The layout scripts, by stage, the ECO, revision A1's metal patch, the grade's settings and the views |
| `views/` | The committed LEF abstract and SS, TT and FF Liberty of A0, written by `make views`, of A1 in `views/a1/` and of the grade in `views/1200/` |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | The project's own checks and make includes |
| `signoff/` | Sign-off configurations of the five levels, the specification's limits and the pending list |
| `runs/` | The table of runs and a record of each run that decided something |
