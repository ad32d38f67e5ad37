# Puttyroot-ECC

**Release 1.2 is commit 26f91f1.** Its figures come from `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit with an empty
build folder, beside the specification's limits, so that sign-off's lock
check applied (run record release-1.2), and from the whole sign-off runs
signoff-08 (`puttyroot`) and signoff-eco-02 (`puttyroot_eco`) that recorded
them and whose records that run compared. The RTL is frozen at commit
fbbd761 and the layout flow is that of commit 5af1801, so the layouts are
those of release 1.1. The commits after 26f91f1 change only documents and
run records.

## What changed since release 1.1, and why

Release 1.1 (commit 43dd9e4, run record release-1.1) signed off both levels
at the specification's targets, but left open weaknesses that a block owner
closes before hand-off. Release 1.2 closes the verification ones and makes
the floorplan decision reproducible. No test failed on the frozen RTL, so
the RTL and the layouts are unchanged.

- **The schedule measured (design review T6).** The schedule bench
  (`make schedule-bench`) reads the design's internal signals and times
  every figure and step of the specification's section Schedule for each
  frame, on stress sequences of the heaviest frames one every 1,184 cycles
  (new `test=stress`). No estimate was low: the BM solver takes 6, 8 and 10
  cycles at t = 4, 6 and 8 against 6, 10 and 12, and the first level-1 job
  comes at cycle 19 against 20. The RS decode grants take 2 and 3 cycles
  that the step table had not counted, so the bound moved from 1,562 to
  1,567, 53 cycles inside the deadline (run record schedule-01).
- **The late path driven (T7).** The deadline bench (`make cutoff-bench`)
  moves a chosen frame's age inside the RTL and drives every cut-off case of
  the specification's section Decode deadline, in level 1, waiting for and
  inside the RS decode, with listed rows left, and after an undo pass. It
  checks every beat, the status and the counters against expectations built
  from the model's decodes and the specification's rules, which now say how
  a cut-off frame counts.
- **The mutant survivors.** The deadline bench kills the survivors at
  `rtl/frame_sequencer.sv` lines 840 and 898, and a data bank hazard bench
  (`make hazard-bench`) kills the one at `rtl/corrector.sv:463`, each shown
  on the mutation made in a copy of the RTL. The other survivors keep their
  readings, checked again against the RTL, with what each rests on
  (testbench notes, section Mutants).
- **The floorplan's maps in the flow.** `make congestion-map` and `make
  unit-map` read the routed layout into OpenROAD's database and give the
  hot-tile count and the pictures by which run record place-17 chose the
  floorplan. On the release layout they find the same 78 hot tiles.

The three benches run through `make rtl-bench`, in CI and in `make signoff`.
Release 1.1's record stays in run record release-1.1.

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

The picture is the routed layout of run eco-04 (the flow of commit 5af1801,
the RTL of fbbd761): the two syndrome RAMs stacked at 20% of the width and
the four data banks in two back-to-back pairs along the north edge, with
their hatched pin channels, the stream input on the west edge and the output
on the east. Power straps and signal wires are hidden. The leakage-recovered
level has the same placement and wires.

**Status: signed off.** Both levels end SIGNOFF PASS with the release bars
and the lock check applied, from a clean checkout with an empty build
folder, each with its record compared, and every own check passes, the RTL
benches and the clock reports of both levels among them (run record
release-1.2). `signoff/pending` is empty.

![Track use of the routed layout](doc/congestion_map.png)

![Cells of the routed layout by unit](doc/unit_map.png)

The maps are drawn by `make congestion-map` and `make unit-map` from the
same layout (specification, section Floorplan).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, block | SIGNOFF PASS, release bars | PASS, 29 checks (30 with the lock check) | signoff-08, release-1.2 |
| Sign-off verdict, ECO level | SIGNOFF PASS, release bars | PASS, 31 checks (32 with the lock check) | signoff-eco-02, release-1.2 |
| clk at SS, both modes, extracted | 909 ps, no negative slack | +49.9 ps block, +19.1 ps after the ECO | signoff-08, signoff-eco-02 |
| Hold at FF, both modes | no negative slack | +5.8 ps block, +7.9 ps after the ECO | signoff-08, signoff-eco-02 |
| Throughput | at least 3,800 MB/s | 3,805.8 MB/s | signoff-08, `test=workload` |
| Frame latency, equal for every frame | at most 1,780 cycles | 1,770 cycles | signoff-08, `test=workload` |
| Decode deadline | no frame late | bound 1,567 against 1,620, last level-3 pass measured at 1,194; no late frame in any run | specification, section Schedule; schedule-01; every bench run |
| RS decode, start to done | 100 and 80 cycles | 100 and 80 worst case, 98 and 80 in the stress sequences | unit bench of the decoder, specification; schedule-01 |
| Die area | 26,300 to 27,500 um2 | 26,916 um2 | signoff-08 |
| Die aspect | 1.52 to 1.68 | 1.60 | signoff-08 |
| Size | about 60,000 placed cells (56,498 synthesized), at most 120,000 | 59,725 placed, 65,215 after clock tree and hold repair | place-21, signoff-08 |
| Utilization | 48% at the floorplan, within half a point | 48.00% at the floorplan, 52.1% routed | place-21 (`make check-floorplan`), signoff-08 |
| Routing | no overflow, no marker | none, none | route-10, signoff-08 |
| Static IR drop | 2% a rail, SRAMs at 2 mW | 0.72% block, 0.71% after the ECO | signoff-08, signoff-eco-02 |
| Clock slew, every clock-tree pin | 60 ps at SS, TT and FF, both modes | 53.7 ps at SS, 46.7 at TT, 43.4 at FF, both levels | `make clock-report`, signoff-08 |
| Clock at SS | port registers within 30 ps of the mean | mean clk insertion 287.1 ps, port registers within 15.4 ps | `make clock-report`, signoff-08 |
| Power at the workload, TT | | 44.9 mW block, 44.3 mW after the ECO | signoff-08, signoff-eco-02 |
| Leakage at TT | not above the block's after the ECO | 0.862 mW before, 0.798 mW after | signoff-08, signoff-eco-02 |
| SLVT share | at most 25% of cells | 0.5% block, 0.4% after the ECO | `make vt-mix-final`, `make vt-mix-eco` |
| RVT share after leakage recovery | at least 35% of cells | 87.3% (56,945 of 65,215) | `make vt-mix-eco` |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 98.0% and 97.1%; 29 of 30, 19 of 20 | signoff-08 |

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
unit maps in the flow; the clock slew at every clock-tree pin, corner and
mode; the whole flow to GDS and the whole sign-off of both levels; the
leakage-recovery ECO; the hand-off views (`make views`); the floorplan, scan
shift, four-state, Vt-mix, clock and slack checks. The RTL is frozen at
commit fbbd761. `signoff/pending` is empty.

Open, as weaknesses rather than failed checks:
- The clock and slack reports read the layout tool's own extraction and
  timer, not sign-off's: on the block, sign-off read setup 12.7 ps and hold
  1.3 ps better (run record signoff-08).
- The static IR drop rose from 0.57% to 0.72%. Its new worst points are the
  SRAM clock buffers of two data banks, in the top row under the banks at
  the mouths of their pin channels (run record signoff-08). It stays about
  a third of the 2% limit, and the buffers were not moved.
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
