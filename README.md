# Puttyroot-ECC

Puttyroot-ECC is the hard decoder of one flash channel: a generalized
concatenated code of binary BCH rows over GF(2^10) with Reed-Solomon codes
down the frame's syndromes. It takes a 4 KB frame as 592 beats of 64 bits,
corrects up to 4, 6 or 8 errors a row at three levels, and sends 512 data
beats and a status beat 1,700 cycles after the first input beat. It is one
flat ASAP7 macro, `puttyroot`, for 1,100 MHz at the slow corner, with four
256x64 data banks and two 128x64 syndrome RAMs.

![Routed layout of puttyroot](doc/layout.png)

The picture is the routed layout of run eco-01 (flow of commit 9bca0c8,
RTL of commit 2555c61): the six SRAMs along the north edge, the stream input
on the west edge and the output on the east.

**Status: not signed off.** The design is synthesized, placed, routed and
streamed to GDS. The last whole sign-off run (signoff-02) passed 25 checks,
among them slack in both modes at SS and FF, gate-level simulation,
equivalence, DRC, LVS and power, and left the misses listed in
`signoff/pending`. The leakage-recovery ECO has not been written.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk at SS, both modes, extracted | 909 ps, no negative slack | met, worst setup slack +54.3 ps | signoff-02 |
| Hold at FF | no negative slack | met, worst hold slack +6.4 ps | signoff-02 |
| Throughput | at least 3,800 MB/s | 3,805.8 MB/s | signoff-02, `test=workload` |
| Frame latency, equal for every frame | at most 1,780 cycles | 1,700 cycles | signoff-02, `test=workload` |
| Placed cells | about 48,000 | 48,687 placed, 54,405 after clock tree and hold repair | place-13, eco-01 |
| Utilization | 48% | 47.99% at floorplan, 52.36% routed | place-13, signoff-02 |
| Routing | no overflow, no marker | no overflow, 1 marker at a syndrome RAM pin | eco-01 |
| Static IR drop | 2% a rail | 2.66% VDD, 2.24% VSS, at the SRAM pins | signoff-02 |
| Power at the workload | | 45.4 mW | signoff-02 |
| SLVT share | at most 25% of cells | 1.2% | signoff-02 |
| RVT share after leakage recovery | at least 35% of cells | 0.0%, ECO not written | open |
| Coverage | 90% lines and branches | pass | signoff-02 |
| Mutants | 26 of 30, 14 of 20 control | pass | signoff-02 |

Every figure of the table comes from the whole sign-off run signoff-02 and
the stage runs it took, with the RTL of commit 2555c61 and the flow of commit
9bca0c8. `runs/runs.rst` has every run.

## What is closed and what is open

Closed: the specification, reference model and testbench; all twelve bench
runs bit-exact against the model, on the RTL and on the final netlist;
coverage and mutants; synthesis, placement, clock trees and routing at the
chosen `CHIEN_WIDTH` of 80, with timing met at both corners in both modes;
equivalence; DRC and LVS; the floorplan, scan shift and four-state checks.
The RTL is frozen at commit 2555c61.

Open, each with its figure in `signoff/pending`: the static IR drop at the
SRAM supply pins, one router spacing marker between the two stacked syndrome
RAMs, the sign-off figures not yet recorded in `runs/signoff.csv`, and the RVT
floor of the leakage-recovery ECO.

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
