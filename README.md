# Puttyroot-ECC

**Release 1.3 is commit ef2bd64.** Its figures come from `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit with an empty
build folder, beside the specification's limits (which now hold the
testbench), so that sign-off's lock check applied (run record release-1.3),
and from the whole sign-off runs signoff-09 (`puttyroot`) and signoff-eco-03
(`puttyroot_eco`) that recorded them and whose records that run compared
(run record hold-01). The RTL is frozen at commit fbbd761 and the synthesis
netlist is unchanged; the layout flow is that of commit 9c8e585. The commits
after ef2bd64 change only documents and run records.

## What changed since release 1.2, and why

Release 1.2 (commit 26f91f1, run record release-1.2) signed off both levels
at the specification's targets with 4,507 hold buffers in the final netlist
of `puttyroot`, 7% of its 65,215 cells. A block owner recovers those before
hand-off: they cost cell area and power and crowd the SRAM pin channels.
Release 1.3 reads where they sit and why, and removes them at their causes,
with the outline, timing and function of release 1.2 held.

- **A hold-buffer report.** `make hold-report` reads a final database in a
  session for each mode and corner and gives the hold buffers (told by the
  repair's instance names, and checked against the repair's own count) by
  the class of endpoint that they delay, by the mode and corner whose check
  needs them, with their area and leakage at TT. `make signoff` runs it on
  both levels. Release 1.2 had 2,068 on SRAM inputs, 1,472 on scan-in pins
  and 964 on functional D pins.
- **The surplus.** With every hold buffer taken out, release 1.2's layout
  missed the hold margin at only 1,144 endpoints. Hold had been repaired on
  placement wires, before the two clock trees were balanced, and the repair
  kept slack in hand at endpoints that already met the margin. Hold is now
  repaired once, on global routes after the balance, and only where an
  endpoint misses the 5 ps margin.
- **The SRAMs' planned skew.** The SRAM inputs need 50 ps of hold at every
  corner, and the SRAMs were clocked about 30 ps after the registers that
  drive them. Each SRAM is now fed three levels up the clock tree through
  two buffers of its own and clocked about 30 ps before its registers at FF
  (55 ps at SS). No SRAM input has a hold buffer; the write and address
  setup slack at SS rose from at least 44 ps to at least 89 ps, and the read
  paths keep over 490 ps.
- **Scan chains in tree order.** The chains were stitched by location
  before the tree existed, so neighbours hung on different units' gated
  trees. Once the tree is built, each chain keeps its flops, ports and
  length and is put in the tree's order; its wire fell from 19.5 to 16.0 mm
  and the scan-in hold buffers from 1,472 to 197.
- **The clock gates on the lists.** The clock-gate wrapper names
  `ICGx1_ASAP7_75t_R`, which the RVT bar put on every step's dont_use list.
  Synthesis and the layout steps now take it off, with the reason where the
  lists are; the netlist is unchanged. Setup repair then gives 247 inferred
  gates that RVT flavour where they have slack.

| Figure (sign-off, TT power) | 1.2 block | 1.3 block | 1.2 ECO level | 1.3 ECO level |
|---|---|---|---|---|
| Hold buffers | 4,507 | 819 | 4,507 | 819 |
| ... on SRAM inputs, scan-in, functional D, other | 2,068, 1,472, 964, 3 | 0, 197, 622, 0 | 2,069, 1,493, 942, 3 | 0, 197, 622, 0 |
| Placed cells | 65,215 | 61,756 | 65,215 | 61,756 |
| Cell area | 9,654.2 um2 | 9,378.4 um2 | 9,654.2 um2 | 9,378.4 um2 |
| Leakage at TT | 0.862 mW | 0.859 mW | 0.798 mW | 0.798 mW |
| Workload power at TT | 44.93 mW | 44.68 mW | 44.33 mW | 44.10 mW |
| Hot tiles (`make congestion-map`) | 78 | 62 | 78 | 62 |
| Setup at SS / hold at FF | +49.9 / +5.8 ps | +75.5 / +3.2 ps | +19.1 / +7.9 ps | +15.7 / +4.7 ps |

The hold buffers' own leakage was small (4.3 uW of the block's 862 uW at
TT), so leakage barely moves; the gain is in cells, area, wire, routing
crowding and workload power. The target of at most 2,250 hold buffers is
met with 819. Release 1.2's record stays in run record release-1.2.

## The block

Puttyroot-ECC is the hard decoder of one flash channel: a generalized
concatenated code of binary BCH rows over GF(2^10) with Reed-Solomon codes
down the frame's syndromes. It takes a 4 KB frame as 592 beats of 64 bits,
corrects up to 4, 6 or 8 errors a row at three levels, and sends 512 data
beats and a status beat 1,770 cycles after the first input beat. It is one
flat ASAP7 macro, `puttyroot`, for 1,100 MHz at the slow corner, with four
256x64 data banks and two 128x64 syndrome RAMs, delivered as its
leakage-recovered level, `puttyroot_eco`.

![Routed layout of puttyroot](doc/layout.png)

The picture is the routed layout of run signoff-09 (the flow of commit
9c8e585, the RTL of fbbd761): the two syndrome RAMs stacked at 20% of the width and
the four data banks in two back-to-back pairs along the north edge, with
their hatched pin channels, the stream input on the west edge and the output
on the east. Power straps and signal wires are hidden. The leakage-recovered
level has the same placement and wires.

**Status: signed off.** Both levels end SIGNOFF PASS with the release bars
and the lock check applied, from a clean checkout with an empty build
folder, each with its record compared, and every own check passes, the RTL
benches, the clock reports and the hold-buffer reports of both levels among
them (run record release-1.3). `signoff/pending` is empty.

![Track use of the routed layout](doc/congestion_map.png)

![Cells of the routed layout by unit](doc/unit_map.png)

The maps are drawn by `make congestion-map` and `make unit-map` from the
same layout (specification, section Floorplan).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, block | SIGNOFF PASS, release bars | PASS, 29 checks (30 with the lock check) | signoff-09, release-1.3 |
| Sign-off verdict, ECO level | SIGNOFF PASS, release bars | PASS, 31 checks (32 with the lock check) | signoff-eco-03, release-1.3 |
| clk at SS, both modes, extracted | 909 ps, no negative slack | +75.5 ps block, +15.7 ps after the ECO | signoff-09, signoff-eco-03 |
| Hold at FF, both modes | no negative slack | +3.2 ps block, +4.7 ps after the ECO | signoff-09, signoff-eco-03 |
| Hold buffers | at most 2,250 in the block | 819 (197 scan-in, 622 functional D), both levels | `make hold-report`, hold-01 |
| Throughput | at least 3,800 MB/s | 3,805.8 MB/s | signoff-09, `test=workload` |
| Frame latency, equal for every frame | at most 1,780 cycles | 1,770 cycles | signoff-09, `test=workload` |
| Decode deadline | no frame late | bound 1,567 against 1,620, last level-3 pass measured at 1,194; no late frame in any run | specification, section Schedule; schedule-01; every bench run |
| RS decode, start to done | 100 and 80 cycles | 100 and 80 worst case, 98 and 80 in the stress sequences | unit bench of the decoder, specification; schedule-01 |
| Die area | 26,300 to 27,500 um2 | 26,916 um2 | signoff-09 |
| Die aspect | 1.52 to 1.68 | 1.60 | signoff-09 |
| Size | about 60,000 placed cells (56,498 synthesized), at most 120,000 | 59,725 placed, 61,756 after clock tree and hold repair | place-21, signoff-09 |
| Utilization | 48% at the floorplan, within half a point | 48.00% at the floorplan, 51.0% routed | place-21 (`make check-floorplan`), signoff-09 |
| Routing | no overflow, no marker | none, none; 62 hot tiles | signoff-09, `make congestion-map` |
| Static IR drop | 2% a rail, SRAMs at 2 mW | 0.74% block, 0.73% after the ECO | signoff-09, signoff-eco-03 |
| Clock slew, every clock-tree pin | 60 ps at SS, TT and FF, both modes | 52.5 ps at SS, 45.8 at TT, 43.3 at FF, both levels | `make clock-report`, hold-01 |
| Clock at SS | port registers within 30 ps of the mean | port registers within 12.6 ps of the mean (12.8 after the ECO) | `make clock-report`, hold-01 |
| Power at the workload, TT | | 44.7 mW block, 44.1 mW after the ECO | signoff-09, signoff-eco-03 |
| Leakage at TT | not above the block's after the ECO | 0.859 mW before, 0.798 mW after | signoff-09, signoff-eco-03 |
| SLVT share | at most 25% of cells | 0.8% block, 0.5% after the ECO | `make vt-mix-final`, `make vt-mix-eco` |
| RVT share after leakage recovery | at least 35% of cells | 88.3% (54,560 of 61,756) | `make vt-mix-eco` |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 98.0% and 97.1%; 29 of 30, 19 of 20 | signoff-09 |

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
unit maps in the flow; the hold buffers, from 4,507 to 819 by their causes,
with the hold-buffer report in the flow; the clock slew at every clock-tree pin, corner and
mode; the whole flow to GDS and the whole sign-off of both levels; the
leakage-recovery ECO; the hand-off views (`make views`); the floorplan, scan
shift, four-state, Vt-mix, clock and slack checks. The RTL is frozen at
commit fbbd761. `signoff/pending` is empty.

Open, as weaknesses rather than failed checks:
- 622 hold buffers stay on functional D pins: the stream and AXI4-Lite
  input registers are clocked about 22 ps after the mean arrival from which
  the inputs' minimum delay of 0 counts, the constraints give paths between
  the two clocks 48 ps of hold uncertainty, and paths between units cross
  gated trees. Clocking the stream input registers earlier moved the misses
  to the next stage and was not kept. 197 stay on scan-in pins, mostly
  where a chain passes from one unit's gated tree to another's (run record
  hold-01).
- Hold at FF is +3.2 ps on the block, against +5.8 ps in release 1.2: the
  repair now pads only what misses its 5 ps margin on global routes.
- Setup repair gives 247 of the 777 inferred clock gates the RVT flavour,
  so the clock network mixes two flavours of gate; clock slew and skew pass
  at every corner, and keeping the gates LVT cost 558 more hold buffers.
- The clock, slack and hold reports read the layout tool's own extraction
  and timer, not sign-off's: on the block of release 1.2, sign-off read
  setup 12.7 ps and hold 1.3 ps better (run record signoff-08).
- The static IR drop is 0.74%, worst at the SRAM clock buffers of two data
  banks near the mouths of their pin channels (specification, section Power
  grid and IR drop). It stays about a third of the 2% limit, and the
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
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutants checks, the RTL benches, then synthesis, placement, equivalence, `signoff --early` and the floorplan check |
| `make place` | Synthesis, floorplan, power grid, placement and scan stitching |
| `make final` | Every stage of `puttyroot` to its final database and GDS |
| `make leakage-eco` | The leakage-recovery ECO on the closed database, to its own GDS |
| `make views` | Hand-off views: GDS, LEF, SS, TT and FF Liberty, netlist, SPEF and SDC |
| `make signoff` | Both levels to GDS, both whole sign-off runs and the project's own checks; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make rtl-bench` | The RTL benches that read internal signals: `make schedule-bench`, `make cutoff-bench` and `make hazard-bench` |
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
| `tests/` | Directed error patterns with their generators' output, and the planted faults of the own checks |
| `constraints/` | One SDC for each mode |
| `flow/` | The layout scripts, by stage, the ECO and the views |
| `views/` | The committed LEF abstract and SS, TT and FF Liberty, written by `make views` |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | The project's own checks and make includes |
| `signoff/` | Sign-off configurations of both levels, the specification's limits and the pending list |
| `runs/` | The table of runs and a record of each run that decided something |
