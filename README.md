# Puttyroot-ECC

**Release 1.4, revision A0, the tape-out base, is commit 0d52355.** Its
figures come from `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of that commit with an empty build folder, beside the specification's limits, so that
sign-off's lock check applied (run record release-1.4), and from the whole
sign-off runs signoff-10 (`puttyroot`) and signoff-eco-04 (`puttyroot_eco`)
that recorded them and whose records that run compared (run record
spares-01). The block's layout is that of commit 90cab6b and the ECO's of
commit da92923; the commits after them change only the ECO's leakage goal,
records, views and documents, and those after 0d52355 only documents and
run records.

## What changed since release 1.3, and why

Release 1.3 (commit ef2bd64, run record release-1.3) signed off both levels,
but a block that goes to tape-out must also carry what a later metal-only
revision needs, and 1.3 had none of it. A change of function found after
tape-out would have needed every mask again. Release 1.4 designs that in as
revision A0, the tape-out base, with the function and the targets of 1.3
held.

- **Spare cells.** 709 LVT spares in 38 control clusters of 17 cells
  (inverters, NAND2, NOR2, AND2, AOI21, OAI21, AOI22, AO22, XOR2, a BUFx8,
  two SDFHx1 flip-flops and a tie-high) and 7 datapath clusters of 9, each
  cluster's inputs on its own tie-low cell and its outputs open. They are
  planned from the placed registers and created after global placement:
  every register of the frame sequencer, the register file, the AXI4-Lite
  slave and the control of the corrector and the RS decoder lies within
  10.9 um of a spare flip-flop (15 um allowed), the datapath arrays get few,
  and none stands in the SRAM channels or the Chien array's hot tiles.
  dont_touch and fixed placement keep them through the clock tree, routing
  and the leakage recovery. The plan and its reasons are in the
  specification, section Spare cells.
- **`make spare-report`** lists the spares by master and cluster with area
  and leakage at TT, and the distance from each unit's registers to the
  nearest spare flip-flop, and fails unless every spare is free and where
  placement fixed it. `make signoff` runs it on both levels, and a planted
  used spare fails it.
- **A metal-programmable revision field.** ID still reads 0x50520100, and
  its bits 7:0 come from a tie-high and a tie-low cell a bit
  (`rtl/metal_revision.sv`), placed side by side, so that a metal revision
  moves a bit's net to the other cell (interface, section Registers).
- **The tape-out database kept.** The statement of work keeps routed
  databases and netlists out of the repository, so `tapeout/A0.sha256`
  keeps the checksums of the A0 DEF and netlist of `puttyroot_eco`, with the
  commit and run that wrote them; `make tapeout` writes the compressed files
  from a build, and `make tapeout-check`, which `make signoff` runs, fails
  unless a build gives exactly those files.
- **A trial metal change** on the A0 database (run record metal-01): one
  status bit inverted through a spare flip-flop and two spare gates, and
  the revision set to 0x01, routed in metal only and judged by sign-off's
  frozen check with the base layers kept.
- **The outline is held** at release 1.3's core for every revision, since
  the revision field's cells would have widened it by one site.

| Figure (sign-off, TT power) | 1.3 block | A0 block | 1.3 ECO level | A0 ECO level |
|---|---|---|---|---|
| Placed cells, spares apart | 61,756 | 61,246 | 61,756 | 61,246 |
| Spare cells | none | 709 (92.9 um2) | none | 709 |
| Cell area, spares apart | 9,378.4 um2 | 9,344.7 um2 | 9,378.4 um2 | 9,344.7 um2 |
| Leakage at TT | 0.859 mW | 0.859 mW | 0.798 mW | 0.799 mW |
| Workload power at TT | 44.68 mW | 44.56 mW | 44.10 mW | 44.00 mW |
| Hold buffers | 819 | 1,043 | 819 | 1,043 |
| Hot tiles (`make congestion-map`) | 62 | 75 | 62 | 75 |
| Setup at SS / hold at FF | +75.5 / +3.2 ps | +65.1 / +2.3 ps | +15.7 / +4.7 ps | +23.4 / +4.5 ps |

The spares leak 0.90 uW at TT and the revision ties nothing measurable.
The hold buffers (1,043, against the limit of 2,250) and the hot tiles rose
with a synthesis netlist that the revision field changed throughout and a
placement that the spares perturb (run record spares-01).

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

The picture is the routed layout of run signoff-10 (revision A0, commit
90cab6b): the two syndrome RAMs stacked at 20% of the width and
the four data banks in two back-to-back pairs along the north edge, with
their hatched pin channels, the stream input on the west edge and the output
on the east. The spare cells and the revision field's tie cells are drawn in
magenta. Power straps and signal wires are hidden. The leakage-recovered
level has the same placement and wires.

**Status: signed off.** Both levels end SIGNOFF PASS with the release bars
and the lock check applied, from a clean checkout with an empty build
folder, each with its record compared, and every own check passes, the RTL
benches, the clock reports and the hold-buffer reports of both levels among
them, the spare-cell reports and the tape-out check among them (run record
release-1.4). `signoff/pending` is empty.

![Track use of the routed layout](doc/congestion_map.png)

![Cells of the routed layout by unit](doc/unit_map.png)

The maps are drawn by `make congestion-map` and `make unit-map` from the
same layout (specification, section Floorplan).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, block | SIGNOFF PASS, release bars | PASS, 29 checks (30 with the lock check) | signoff-10, release-1.4 |
| Sign-off verdict, ECO level | SIGNOFF PASS, release bars | PASS, 31 checks (32 with the lock check) | signoff-eco-04, release-1.4 |
| clk at SS, both modes, extracted | 909 ps, no negative slack | +65.1 ps block, +23.4 ps after the ECO | signoff-10, signoff-eco-04 |
| Hold at FF, both modes | no negative slack | +2.3 ps block, +4.5 ps after the ECO | signoff-10, signoff-eco-04 |
| Hold buffers | at most 2,250 in the block | 1,043 (205 scan-in, 823 functional D, 11 SRAM, 4 other), both levels | `make hold-report`, spares-01 |
| Spare cells | 1 to 2% of the cells, every control register near a spare flip-flop | 709 (1.2%), control registers within 10.9 um (limit 15), every spare free | `make spare-report`, spares-01 |
| Tape-out database | a build gives the A0 files | equal to `tapeout/A0.sha256` | `make tapeout-check`, release-1.4 |
| Throughput | at least 3,800 MB/s | 3,805.8 MB/s | signoff-10, `test=workload` |
| Frame latency, equal for every frame | at most 1,780 cycles | 1,770 cycles | signoff-10, `test=workload` |
| Decode deadline | no frame late | bound 1,567 against 1,620, last level-3 pass measured at 1,194; no late frame in any run | specification, section Schedule; schedule-01; every bench run |
| RS decode, start to done | 100 and 80 cycles | 100 and 80 worst case, 98 and 80 in the stress sequences | unit bench of the decoder, specification; schedule-01 |
| Die area | 26,300 to 27,500 um2, the outline of release 1.3 | 26,916 um2, the same outline | signoff-10 |
| Die aspect | 1.52 to 1.68 | 1.60 | signoff-10 |
| Size | about 60,000 placed cells (56,593 synthesized), at most 120,000 | 60,456 placed with the spares, 61,955 after clock tree and hold repair | place-22, signoff-10 |
| Utilization | 48% at the floorplan, within half a point | 48.01% at the floorplan (the spares come later), 51.3% routed | place-22 (`make check-floorplan`), signoff-10 |
| Routing | no overflow, no marker | none, none; 75 hot tiles | signoff-10, `make congestion-map` |
| Static IR drop | 2% a rail, SRAMs at 2 mW | 0.82% block, 0.81% after the ECO | signoff-10, signoff-eco-04 |
| Clock slew, every clock-tree pin | 60 ps at SS, TT and FF, both modes | 52.7 ps at SS, 45.7 at TT, 42.3 at FF, both levels | `make clock-report`, spares-01 |
| Clock at SS | port registers within 30 ps of the mean | port registers within 8.4 ps of the mean (8.5 after the ECO) | `make clock-report`, spares-01 |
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
kept checksums of the A0 database with the check that a build repeats them,
and a trial metal change judged by sign-off's frozen check; the clock slew at every clock-tree pin, corner and
mode; the whole flow to GDS and the whole sign-off of both levels; the
leakage-recovery ECO; the hand-off views (`make views`); the floorplan, scan
shift, four-state, Vt-mix, clock and slack checks. The RTL is frozen at
commit fbbd761 but for the revision field (commit f3893c6). `signoff/pending`
is empty.

Open, as weaknesses rather than failed checks:
- The A0 DEF and netlist themselves are not in the repository, which the
  statement of work keeps free of routed databases and netlists: only their
  checksums are, and a metal revision starts from a build of
  commit 0d52355, which `make tapeout-check` has shown equal. If the tools
  installed then no longer repeat the flow exactly, the files must come from
  the release run's build folder, which is kept outside the repository.
- The hold buffers rose from 819 to 1,043 and the hot tiles from 62 to 75
  (peak 90.4% on M7 in the Chien array) with the A0 netlist and the spares;
  11 buffers sit again on a syndrome RAM's write data. Hold at FF is +2.3 ps
  on the block. No cause was chased (run record spares-01).
- The trial metal change (run record metal-01) passed sign-off's frozen,
  slack, routing, DRC and structure checks, but no equivalence proof of a
  patched netlist finished: each ended undecided with the registers
  unpaired. A metal revision therefore has no proof of its function yet,
  and sign-off's equiv and rtl checks were not run on the patch.
- The spare flip-flops hang on no clock tree and no scan chain. A patch
  wires a spare flop's clock to a leaf net of its clock, and a used spare
  flop is not scan-tested unless the patch also threads it into a chain. The
  scan-chain checks tell spare flops by their names (`spare_*`).
- The locked testbench expects ID 0x50520100, so a metal revision needs a
  testbench change with its new value, and the A0 testbench cannot see a
  revision bit stuck at 0.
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
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutants checks, the RTL benches, then synthesis, placement, equivalence, `signoff --early` and the floorplan check |
| `make place` | Synthesis, floorplan, power grid, placement and scan stitching |
| `make final` | Every stage of `puttyroot` to its final database and GDS |
| `make leakage-eco` | The leakage-recovery ECO on the closed database, to its own GDS |
| `make views` | Hand-off views: GDS, LEF, SS, TT and FF Liberty, netlist, SPEF and SDC |
| `make signoff` | Both levels to GDS, both whole sign-off runs and the project's own checks; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make rtl-bench` | The RTL benches that read internal signals: `make schedule-bench`, `make cutoff-bench` and `make hazard-bench` |
| `make spare-report` | The spare cells of the final database (or of `SPARE_REPORT_DB`) by master and cluster with area and leakage at TT, each unit's distance to the nearest spare flip-flop, and a check that every spare is free and where placement fixed it |
| `make tapeout`, `make tapeout-check` | The compressed A0 DEF and netlist of `puttyroot_eco` from a build, and their comparison with `tapeout/A0.sha256` |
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
| `constraints/` | One SDC for each mode |
| `flow/` | The layout scripts, by stage, the ECO and the views |
| `views/` | The committed LEF abstract and SS, TT and FF Liberty, written by `make views` |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | The project's own checks and make includes |
| `signoff/` | Sign-off configurations of both levels, the specification's limits and the pending list |
| `runs/` | The table of runs and a record of each run that decided something |
