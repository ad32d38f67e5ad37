# Puttyroot-ECC

**Release 1.1 is commit 43dd9e4.** The figures below come from the whole
sign-off runs signoff-08 (`puttyroot`) and signoff-eco-02 (`puttyroot_eco`),
which recorded them, on the layouts that `make final` and `make
leakage-eco` build from that commit (the flow unchanged since commit
5af1801, the RTL frozen at commit fbbd761), and from `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of it, which compared them
(run record release-1.1). The commits after 43dd9e4 change only documents
and run records.

## What changed since release 1.0, and why

Release 1.0 (commit 69bdab6, run record release-1.0) signed off both levels,
but its core was sized by area to the outline that the specification had set
for the planned 48,000 placed cells, so cells, taps and macros filled 53.3%
of it at the floorplan against the 48% that the specification asks for. The
RS decoder's cycle budgets had taken the block to about 60,000 placed cells,
and the specification's outline now holds that size. Release 1.1 lays the
same RTL out again in that outline:

- **Outline.** The floorplan sizes the core by utilization again: it lays
  out rows, macros and taps, counts the taps and repeats until they and the
  cells fill 48.00% of a 25,477 um2 core, in a die of 207.7 x 129.6 um
  (26,916 um2, aspect 1.60). The floorplan check holds 48% within half a
  point, and a planted fault shows it failing on release 1.0's core.
- **Where the added area goes.** Judged from release 1.0's routed layout and
  four layouts to detailed routing, the syndrome column stays at 20% of the
  width and the added area spreads under the macros and at the east end
  (specification, section Floorplan; run record place-17).
- **Clock slew at every corner.** The clock report reads the slew at every
  clock-tree pin at SS, TT and FF in both modes and fails over 60 ps. Release
  1.0's layout fails it (106.4 ps at an SRAM clock buffer at SS), so the
  clock trees are now built to 50 ps and each SRAM is clocked from a BUFx12
  halfway to its feed (run record cts-08). A planted fault shows the report
  failing at both levels.
- **Closure and ECO.** Both levels closed again (run records signoff-08 and
  leakage-03), the ECO level's leakage goal follows the new closure's
  leakage, and the LEF and Liberty views were rebuilt from it. The slack
  report now reads the constraints after the extracted wires, as sign-off
  does; before, it gave the worst port-to-register hold as 1.2 ps, which it
  now gives as 4.5 ps and sign-off as 5.8 ps.

Release 1.0's figures stay in its run records (signoff-06, leakage-02,
release-1.0).

## Release 1.1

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

**Status: signed off.** Both levels end SIGNOFF PASS: `SIGNOFF PASS
puttyroot: 29 passed` and `SIGNOFF PASS puttyroot_eco: 31 passed`, with
`signoff/pending` empty and the project's own checks passing. With the
release bars, from a clean checkout of 43dd9e4, both runs pass again
(`SIGNOFF PASS puttyroot: 29 passed`, `SIGNOFF PASS puttyroot_eco: 31
passed`, each with its record compared) and every own check passes, the
clock reports of both levels among them.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, block | SIGNOFF PASS, release bars | PASS, 29 checks | signoff-08, release-1.1 |
| Sign-off verdict, ECO level | SIGNOFF PASS, release bars | PASS, 31 checks | signoff-eco-02, release-1.1 |
| clk at SS, both modes, extracted | 909 ps, no negative slack | +49.9 ps block, +19.1 ps after the ECO | signoff-08, signoff-eco-02 |
| Hold at FF, both modes | no negative slack | +5.8 ps block, +7.9 ps after the ECO | signoff-08, signoff-eco-02 |
| Throughput | at least 3,800 MB/s | 3,805.8 MB/s | signoff-08, `test=workload` |
| Frame latency, equal for every frame | at most 1,780 cycles | 1,770 cycles | signoff-08, `test=workload` |
| Decode deadline | no frame late | bound 1,562 against 1,620; no late frame in any run | specification, section Schedule; every bench run |
| RS decode, start to done | 100 and 80 cycles | 100 and 80 | unit bench of the decoder, specification |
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
final netlists; the RS decoder within its cycle budgets; the schedule bound
with frames whose columns list different rows; coverage and mutants; the
outline at 48% utilization and its floorplan check; the clock slew at every
clock-tree pin, corner and mode; the whole flow to GDS and the whole
sign-off of both levels; the leakage-recovery ECO; the hand-off views
(`make views`); the floorplan, scan shift, four-state, Vt-mix, clock and
slack checks. The RTL is frozen at commit fbbd761. `signoff/pending` is
empty.

Open, as weaknesses rather than failed checks:
- The clock and slack reports read the layout tool's own extraction and
  timer, not sign-off's: on the block, sign-off read setup 12.7 ps and hold
  1.3 ps better (run record signoff-08).
- The static IR drop rose from 0.57% to 0.72%. Its new worst points are the
  SRAM clock buffers of two data banks, in the top row under the banks at
  the mouths of their pin channels (run record signoff-08). It stays about
  a third of the 2% limit, and the buffers were not moved.
- The floorplan variants of run record place-17 were judged on the layout
  tool's timing and on a map of track use and a picture of cells by unit
  made by short scripts outside the repository.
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
| `tb/` | The testbench and the own check benches |
| `tests/` | Directed error patterns with their generators' output, and the planted faults of the own checks |
| `constraints/` | One SDC for each mode |
| `flow/` | The layout scripts, by stage, the ECO and the views |
| `views/` | The committed LEF abstract and SS, TT and FF Liberty, written by `make views` |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | The project's own checks and make includes |
| `signoff/` | Sign-off configurations of both levels, the specification's limits and the pending list |
| `runs/` | The table of runs and a record of each run that decided something |
