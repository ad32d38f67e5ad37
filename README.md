# Puttyroot-ECC

Puttyroot-ECC is the hard decoder of one flash channel: a generalized
concatenated code of binary BCH rows over GF(2^10) with Reed-Solomon codes
down the frame's syndromes. It takes a 4 KB frame as 592 beats of 64 bits,
corrects up to 4, 6 or 8 errors a row at three levels, and sends 512 data
beats and a status beat 1,700 cycles after the first input beat. It is one
flat ASAP7 macro, `puttyroot`, for 1,100 MHz at the slow corner, with four
256x64 data banks and two 128x64 syndrome RAMs.

![Routed layout of puttyroot](doc/layout.png)

The picture is the routed layout of run route-03 (commit cf0723f): the six
SRAMs along the north edge, the stream input on the west edge and the output
on the east.

**Status: not signed off.** The design is synthesized, placed, routed and
streamed to GDS, and the first whole sign-off run (signoff-01) left the misses
listed in `signoff/pending`. The leakage-recovery ECO has not been written.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk at SS | 909 ps | met, setup WNS +25.2 ps routed | route-03, cf0723f |
| Hold at FF | 8 ps uncertainty | met, WNS +5.4 ps routed | route-03, cf0723f |
| Sign-off slack, both modes, SS and FF | no negative slack | pass | signoff-01, cf0723f |
| Throughput | at least 3,800 MB/s | 3,805.8 MB/s | bench `test=workload`, 2555c61 |
| Frame latency, equal for every frame | at most 1,780 cycles | 1,700 cycles | bench `test=workload`, 2555c61 |
| Placed cells | about 48,000 | 48,810 placed, 54,024 after clock tree and hold repair | place-10, route-03, cf0723f |
| Utilization | 48% | 48.00% at floorplan, 52.47% routed | place-10, signoff-01, cf0723f |
| SLVT share | at most 25% of cells | 0.8% | signoff-01, cf0723f |
| RVT share after leakage recovery | at least 35% of cells | 0.0%, ECO not written | open |
| Static IR drop | 2% a rail | see `runs/signoff-01.rst` | signoff-01, cf0723f |
| Coverage | 90% lines and branches | 98.3% lines, 97.6% branches | `signoff --only coverage`, 9e14021 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30 and 19 of 20 caught | `signoff --only mutants`, cf0723f |

The bench figures at commit 2555c61 come from `signoff run --only
lock,design,bench`. The layout figures come from the RTL before the latency
moved from 1,600 to 1,700 cycles, which changed two counters' constants, so
they stand until the layout is rebuilt at 2555c61 or later.

## What is closed and what is open

Closed: the specification, reference model and testbench; all twelve bench
runs bit-exact against the model; coverage and mutants; synthesis and
placement at the chosen `CHIEN_WIDTH` of 80; equivalence of the placed
netlist with the RTL; the floorplan and scan checks; the clock trees, routing
and GDS of route-03.

Open, each with its figure in `signoff/pending`: the structure check's
unread inputs, one router spacing marker, three global-routing edges over the
reserve, and the RVT floor of the leakage-recovery ECO. The RTL is not
frozen yet.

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
