# Puttyroot-ECC

Puttyroot-ECC is the hard decoder of one flash channel: a generalized
concatenated code of binary BCH rows over GF(2^10) with Reed-Solomon codes
down the frame's syndromes. It takes a 4 KB frame as 592 beats of 64 bits,
corrects up to 4, 6 or 8 errors a row at three levels, and sends 512 data
beats and a status beat 1,700 cycles after the first input beat. It is one
flat ASAP7 macro, `puttyroot`, for 1,100 MHz at the slow corner, with four
256x64 data banks and two 128x64 syndrome RAMs.

![Routed layout of puttyroot](doc/layout.png)

The picture is the routed layout of run eco-02 (flow of commit 2a518cb, RTL
of commit 2555c61): the two syndrome RAMs and the four data banks along the
north edge with their hatched pin channels, the stream input on the west edge
and the output on the east. Power straps and signal wires are hidden.

**Status: not signed off.** The whole sign-off run of the block, signoff-03,
ends `SIGNOFF PASS puttyroot: 28 passed`. The block is not signed off as a
deliverable, because the project's own Vt-mix script fails: RVT is 0% of the
cells against the 35% floor, which the leakage-recovery ECO is to reach, and
that ECO has not been written (`signoff/pending`).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks | signoff-03 |
| clk at SS, both modes, extracted | 909 ps, no negative slack | worst setup slack +44.5 ps | signoff-03 |
| Hold at FF, both modes | no negative slack | worst hold slack +5.5 ps | signoff-03 |
| Throughput | at least 3,800 MB/s | 3,805.8 MB/s | signoff-03, `test=workload` |
| Frame latency, equal for every frame | at most 1,780 cycles | 1,700 cycles | signoff-03, `test=workload` |
| Placed cells | about 48,000 | 48,743 placed, 54,245 after clock tree and hold repair | place-14, eco-02 |
| Utilization | 48% | 47.99% at floorplan, 52.26% routed | place-14, signoff-03 |
| Routing | no overflow, no marker | none, none | route-08, signoff-03 |
| Static IR drop | 2% a rail, SRAMs at 2 mW | 0.56% VDD, 0.58% VSS | signoff-03 |
| Power at the workload, TT | | 45.6 mW | signoff-03 |
| Clock skew at SS | port registers within 30 ps of the mean | within 16.4 ps, 49.0 ps over all registers | signoff-03 clock report |
| SLVT share | at most 25% of cells | 1.8% | signoff-03 |
| RVT share after leakage recovery | at least 35% of cells | 0.0%, ECO not written | open |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass | signoff-03 |

Every figure comes from the whole sign-off run signoff-03 and the stage runs
it took, with the RTL of commit 2555c61 and the flow of commit 2a518cb.
`runs/runs.rst` has every run and `runs/signoff.csv` the recorded figures.
Paths through the SRAMs rest on their typical-only Liberty, so those timing
figures are estimates, and the SRAMs' power is the Liberty figure plus the
2 mW that the specification adds.

## What is closed and what is open

Closed: the specification, reference model and testbench; all twelve bench
runs bit-exact against the model, on the RTL and on the final netlist;
coverage and mutants; synthesis, placement, clock trees, routing, GDS and the
whole sign-off of the block at the chosen `CHIEN_WIDTH` of 80; the floorplan,
scan shift and four-state checks. The RTL is frozen at commit 2555c61.

Open: the leakage-recovery ECO, with its own sign-off configuration, the RVT
floor of 35% and leakage at TT before and after; the hand-off views (LEF,
Liberty, SPEF and SDC) as make targets; and weakness S3 of the design review
(columns that list different rows at level 2), which no bench run drives.

## Using the repository

You need the installed `signoff` command (the project's sign-off) and the
tools that `tools/README.rst` names, with their versions and the step each
one runs.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutants checks, then synthesis, placement, equivalence, `signoff --early` and the floorplan check |
| `make place` | Synthesis, floorplan, power grid, placement and scan stitching |
| `make signoff` | Every stage to GDS, the whole sign-off run and the project's own checks |
| `make xcheck`, `make scan-shift` | Four-state reset check and the scan shift through every chain |

CI runs `.ci/run`, which calls `make ci`.

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, microarchitecture, integration notes, design review |
| `rtl/` | The RTL, one module per file |
| `macros/` | Overwrite models of the two SRAM macros |
| `model/` | The reference model, the bench's scoreboard |
| `tb/` | The testbench and the own check benches |
| `tests/cases/` | Directed error patterns and their generators' output |
| `constraints/` | One SDC for each mode |
| `flow/` | The layout scripts, by stage |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `runs/` | The table of runs and a record of each run that decided something |
