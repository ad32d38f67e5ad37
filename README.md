# Puttyroot-ECC

Puttyroot-ECC is the hard decoder of one flash channel of an SSD
controller. Its code is a generalized concatenated code of three levels:
binary BCH rows over GF(2^10) that correct 4, 6 or 8 errors a row, and
Reed-Solomon codes down the frame's syndromes that let failed rows decode
one level up. It takes a 4 KB frame as 592 beats of 64 bits, one frame
every 1,184 cycles, and sends 512 corrected data beats and a status beat
1,770 cycles after the first input beat, the same for every frame. The
bench measures 3,805.8 MB/s a channel with a 909 ps clock (1,100 MHz). It
is one flat ASAP7 macro, `puttyroot`, of 207.7 x 129.6 um, with four
256x64 data banks and two 128x64 syndrome RAMs. Revision A0, the
leakage-recovered level `puttyroot_eco`, is the hand-off level and the
tape-out base. Revision A1, `puttyroot_a1`, adds one interrupt cause as a
metal-only patch of A0's database. The 1,200 MHz grade,
`puttyroot_1200_eco`, is A1's function in a layout of its own with A0's
outline and pins, and carries 4,153 MB/s with an 833 ps clock.

![Routed layout of revision A0](doc/layout.png)

Revision A0's routed layout, run signoff-10 (commit 90cab6b), stream in on the west edge, out on the east.

## Targets and results

| Target | Limit | A0, `puttyroot_eco` (signoff-eco-04) | A1, `puttyroot_a1` (signoff-a1-01) | 1,200 MHz grade, `puttyroot_1200_eco` (signoff-1200-eco-01) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS, release bars | PASS, 31 checks (32 with the lock check in release 1.6's run) | the same | the same |
| clk at SS, both modes, extracted | no negative slack at 909 ps (grade 833 ps) | +23.4 ps | +23.4 ps | +17.4 ps |
| Hold at FF, both modes | no negative slack | +4.5 ps | +4.5 ps | +4.2 ps |
| Port budgets: 360 ps in and 450 ps out on the stream, 1,000 ps each way on AXI4-Lite, 40% of the period on resets and scan | no negative slack; clk port register skew at SS within 45.5 ps (grade 41.7 ps) | outputs +128.9 ps at SS, +49.9 ps at FF; skew 9.2 ps | +129.1 ps, +49.7 ps; 9.2 ps | +64.8 ps, +49.5 ps; 16.1 ps |
| Clock slew at every clock-tree pin | 60 ps at SS, TT and FF | 52.7 ps | 52.7 ps | 57.9 ps |
| Outline | 26,300 to 27,500 um2, aspect 1.52 to 1.68 | 26,916 um2, 1.60 | the same | the same, A0's pins |
| Utilization at the floorplan | 48%, within half a point | 48.01% | 48.01% (A0's) | 48.07% |
| Signal layers | M1 to M7 | no net above M7 | the same | the same |
| Static IR drop, VDD / VSS | 2% a rail, of which 1.0% for the block | 0.68% / 0.81% | 0.68% / 0.81% | 0.62% / 0.74% |
| Latency, throughput | at most 1,780 cycles; 3,800 MB/s (grade 4,150) | 1,770; 3,805.8 MB/s | 1,770; 3,805.8 MB/s | 1,770; 4,153 MB/s |
| SLVT / RVT share of cells | SLVT at most 25%; RVT at least 35% after recovery | 0.4% / 86.0% | 0.4% / 86.0% | 0.6% / 80.7% |
| Leakage at TT, before and after recovery | lower after (A1 within 1% of A0's, 0.807 mW) | 0.859 to 0.799 mW | 0.799 mW | 0.863 to 0.803 mW |
| Cells: synthesized, placed, final | about 60,000 placed (plan of 48,000 corrected), at most 120,000 | 56,593, 60,456, 61,955 | 56,949, 60,456 (A0's), 61,955 | 56,603, 60,325, 62,441 |
| Full scan, clock gating | every flip-flop but the free spares in 8 chains, shift passes; gated clocks | 6,890 flops, 782 clock gates | 6,893, 782 | 6,893, 782 |

Timing, IR drop, leakage, throughput, latency, the outline and the
synthesized cells are sign-off's figures in the named runs, and those that
`runs/signoff.csv` holds equal it. Leakage before recovery is the block's
(signoff-10, signoff-1200-01). Input paths are in the setup and hold rows.
Clock slew, Vt shares, utilization, placed and final cells and scan shift
come from the project's own checks, in run records grade-1200 (A0 and the
grade) and metal-a1 (A1) and the rows place-22 to eco-06 of
`runs/runs.rst`. A1's Vt shares, the output paths, the port register skew,
the IR drop of each rail, the top layer, the chains and the clock gates
were read from the logs, reports and final netlists of release 1.6's run
(run record release-1.7). Paths through the SRAMs rest on their
typical-only Liberty, so those timing, power and IR figures are estimates.

## Status

**Release 1.7 is commit c4e10f3**, the hand-off package. It changes only
`README.md`, `doc/` and `runs/` since release 1.6 (commit 0f61c87), and CI
passed on it in 13.9 minutes (run record release-1.7). Its figures are
those of release 1.6's run of 0f61c87 (run record release-1.6). That run,
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout with an empty
build folder and the lock check, gave SIGNOFF PASS for all five levels,
`puttyroot`, `puttyroot_eco`, `puttyroot_a1`, `puttyroot_1200` and
`puttyroot_1200_eco`, with every record compared, every own check and both
revisions' tape-out checks. `signoff/pending` is empty, and the testbench
equals the locked copy. The commits after c4e10f3 change only documents and
run records. `doc/releases.rst` gives every release, what changed and why.

Closed: the specification, reference model and testbench, bit-exact
against the model on the RTL and the final netlists; the schedule bound
and the RS decoder's cycle budgets; the whole flow to GDS and the
leakage-recovery ECO; revision A1 in metal only with its proof; the
1,200 MHz grade in A0's footprint; the hand-off views of every revision.

Open, as weaknesses rather than failed checks (the full list with their
runs is `doc/open_items.rst`):
- The grade's block holds hold at FF by only +0.3 ps (+4.2 ps at its
  hand-off level), and its worst clock slew is 2.1 ps from the limit.
- The grade reaches 80.7% RVT against A0's 86.0%.
- The ID register and the Liberty cell name do not tell the grade from A1.
- The SRAMs' timing and power rest on a typical-only view.
- CI takes 13.9 minutes of its 20, which leaves little room for a level.

## Use

You need the installed `signoff` command, which is the project's
sign-off, and the tools that `tools/README.rst` names with their versions
and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | The test command that `.ci/run` calls: lock, design, bench, coverage and mutants checks, the RTL benches, A0's and the grade's flow through placement with equivalence and the floorplan check, and `signoff --early` on A0, A1 and the grade |
| `make signoff` | All five levels to GDS, their whole sign-off runs and the own checks; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make views` | Revision A0's hand-off views: GDS, LEF, SS, TT and FF Liberty, netlist, SPEF and SDC |
| `make a1` | Revision A1: the patched sources and the metal patch on the A0 database, to its GDS |
| `make grade` | The 1,200 MHz grade: the block's flow with the grade's constraints and settings on the A1 RTL, to GDS |

The full command and folder tables are in `doc/usage.rst`. The documents
in `doc/` are the specification, interface, microarchitecture, integration
notes, design review, releases and open items, and `runs/` holds the run
records.
