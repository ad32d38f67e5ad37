# Puttyroot-ECC

**Release 1.0.** The figures below come from commit 69bdab6: the whole
sign-off runs signoff-06 (`puttyroot`) and signoff-eco-01 (`puttyroot_eco`),
which recorded them, and `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of that commit, which compared them (run record release-1.0). The
RTL is frozen at commit fbbd761, and the commits after 69bdab6 change only
documents and run records.

## Toward release 1.1

Main is being re-laid for release 1.1 and is not released. The RTL is still
frozen at commit fbbd761. The specification's outline now holds the
corrected size, about 60,000 placed cells, at 48% utilization (die 26,300 to
27,500 um2), and the floorplan sizes the core by utilization again: cells,
taps and macros fill 48.00% of a 25,477 um2 core at the floorplan, in a die
of 207.7 x 129.6 um (26,916 um2, aspect 1.60). The syndrome column stays at
20% of the width, which the layouts of run record place-17 chose over three
other uses of the added area. The clock report now reads the slew at every
clock-tree pin at SS, TT and FF in both modes and fails over 60 ps. The
layout of release 1.0 fails it (106.4 ps at an SRAM clock buffer at SS), so
the clock-tree script now builds to 50 ps and drives each SRAM from a BUFx12
halfway to its feed (run record cts-08). On the new layout the worst pin
reads 53.7 ps at SS.

Done on main so far: `make final` of the block (setup +37.3 ps at SS and
hold +4.7 ps at FF on the layout tool's extraction, no overflow, no router
marker), the floorplan check and its planted fault, and the leakage-recovery
ECO (56,940 of 63,258 logic cells RVT, setup +15.0 ps, hold +8.3 ps). Not
done: the whole sign-off run of the ECO level on the new closure, its
leakage goal (still release 1.0's 0.862 mW), the integration notes, the new
layout picture and the release run. These stand in `signoff/pending`, and the
tables below are release 1.0's. The LEF and Liberty views in `views/` are
rebuilt from the new closure's ECO database.

## Release 1.0

Puttyroot-ECC is the hard decoder of one flash channel: a generalized
concatenated code of binary BCH rows over GF(2^10) with Reed-Solomon codes
down the frame's syndromes. It takes a 4 KB frame as 592 beats of 64 bits,
corrects up to 4, 6 or 8 errors a row at three levels, and sends 512 data
beats and a status beat 1,770 cycles after the first input beat. It is one
flat ASAP7 macro, `puttyroot`, for 1,100 MHz at the slow corner, with four
256x64 data banks and two 128x64 syndrome RAMs, delivered as its
leakage-recovered level, `puttyroot_eco`.

![Routed layout of puttyroot](doc/layout.png)

The picture is the routed layout of run eco-03 (commit fbbd761): the two
syndrome RAMs and the four data banks along the north edge with their
hatched pin channels, the stream input on the west edge and the output on
the east. Power straps and signal wires are hidden. The leakage-recovered
level has the same placement and wires.

**Status: signed off.** Both levels end SIGNOFF PASS: `SIGNOFF PASS
puttyroot: 29 passed` and `SIGNOFF PASS puttyroot_eco: 31 passed`, with
`signoff/pending` empty and the project's own checks passing. With the release
bars, from a clean checkout, both runs pass again (`SIGNOFF PASS puttyroot:
30 passed`, `SIGNOFF PASS puttyroot_eco: 32 passed`) and every own check
passes.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, block | SIGNOFF PASS, release bars | PASS, 30 checks | signoff-06, release-1.0 |
| Sign-off verdict, ECO level | SIGNOFF PASS, release bars | PASS, 32 checks | signoff-eco-01, release-1.0 |
| clk at SS, both modes, extracted | 909 ps, no negative slack | +58.4 ps block, +20.0 ps after the ECO | signoff-06, signoff-eco-01 |
| Hold at FF, both modes | no negative slack | +7.6 ps block, +8.9 ps after the ECO | signoff-06, signoff-eco-01 |
| Throughput | at least 3,800 MB/s | 3,805.8 MB/s | signoff-06, `test=workload` |
| Frame latency, equal for every frame | at most 1,780 cycles | 1,770 cycles | signoff-06, `test=workload` |
| Decode deadline | no frame late | bound 1,562 against 1,620; no late frame in any run | specification, section Schedule; every bench run |
| RS decode, start to done | 100 and 80 cycles | 100 and 80 | unit bench of the decoder, specification |
| Die area | 23,100 to 24,800 um2 | 24,294 um2 | signoff-06 |
| Die aspect | 1.52 to 1.68 | 1.60 | signoff-06 |
| Placed cells | about 48,000 | 59,682 placed, 65,159 after clock tree and hold repair | place-15, eco-03 |
| Utilization | | 53.3% at floorplan, 57.8% routed | place-15, signoff-06 |
| Routing | no overflow, no marker | none, none | route-09, signoff-06 |
| Static IR drop | 2% a rail, SRAMs at 2 mW | 0.57% block, 0.57% after the ECO | signoff-06, signoff-eco-01 |
| Clock at SS | port registers within 30 ps of the mean | mean clk insertion 290.0 ps, port registers within 21.7 ps | release-1.0 clock report |
| Power at the workload, TT | | 44.9 mW block, 44.3 mW after the ECO | signoff-06, signoff-eco-01 |
| Leakage at TT | lower after the ECO | 0.862 mW before, 0.798 mW after | signoff-06, signoff-eco-01 |
| SLVT share | at most 25% of cells | 0.6% block, 0.3% after the ECO | `make vt-mix-final`, `make vt-mix-eco` |
| RVT share after leakage recovery | at least 35% of cells | 87.7% (57,173 of 65,159) | `make vt-mix-eco` |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 98.0% and 97.1%; 28 of 30, 19 of 20 | signoff-06 |

`runs/runs.rst` has every run and `runs/signoff.csv` the recorded figures.
Paths through the SRAMs rest on their typical-only Liberty, so those timing
figures are estimates, and the SRAMs' power is the Liberty figure plus the
2 mW that the specification adds.

## What is closed and what is open

Closed: the specification, reference model and testbench; all twelve bench
runs bit-exact against the model, with no late frame, on the RTL and on the
final netlists; the RS decoder within its cycle budgets; the schedule bound
with frames whose columns list different rows; coverage and mutants; the
whole flow to GDS and the whole sign-off of both levels; the leakage-recovery
ECO; the hand-off views (`make views`); the floorplan, scan shift, four-state,
Vt-mix, clock and slack checks. The RTL is frozen at commit fbbd761.
`signoff/pending` is empty.

Open, as weaknesses rather than failed checks:
- The block is about 60,000 placed cells against the planned 48,000,
  because the RS decoder's cycle budgets cost about 16,000 cells (design
  review S4, S5).
- The schedule bound rests on estimated solver times and the first level-1
  job, and no run measures it (design review T6). No bench run drives a
  frame past the decode deadline, so the late path is untested (T7).
- Logic that no input reaches is listed in the design review (U1 to U3) and
  the testbench notes; a second mutant draw (`--seed 2`) has survivors that
  the testbench notes list with their state.

## Using the repository

You need the installed `signoff` command (the project's sign-off) and the
tools that `tools/README.rst` names, with their versions and the step each
one runs.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutants checks, then synthesis, placement, equivalence, `signoff --early` and the floorplan check |
| `make place` | Synthesis, floorplan, power grid, placement and scan stitching |
| `make final` | Every stage of `puttyroot` to its final database and GDS |
| `make leakage-eco` | The leakage-recovery ECO on the closed database, to its own GDS |
| `make views` | Hand-off views: GDS, LEF, SS, TT and FF Liberty, netlist, SPEF and SDC |
| `make signoff` | Both levels to GDS, both whole sign-off runs and the project's own checks; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make xcheck`, `make scan-shift-final`, `make vt-mix-eco`, `make slack-report` | Four-state reset check, scan shift through every chain, Vt mix, worst endpoints by unit |

Each stage rebuilds only when the content of its inputs changes, so a fresh
checkout over a kept build folder redoes only what changed. CI runs
`.ci/run`, which calls `make ci`.

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, microarchitecture, integration notes, design review |
| `rtl/` | The RTL, one module per file |
| `macros/` | Overwrite models of the two SRAM macros |
| `model/` | The reference model, the bench's scoreboard |
| `tb/` | The testbench and the own check benches |
| `tests/` | Directed error patterns with their generators' output, and the planted faults of the own checks |
| `constraints/` | One SDC for each mode |
| `flow/` | The layout scripts, by stage, the ECO and the views |
| `views/` | The committed LEF abstract and SS, TT and FF Liberty, written by `make views` |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | The project's own checks and make includes |
| `signoff/` | Sign-off configurations of both levels, the specification's limits and the pending list |
| `runs/` | The table of runs and a record of each run that decided something |
