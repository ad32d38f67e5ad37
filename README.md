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
tape-out base. Revisions A1, `puttyroot_a1`, and A2, `puttyroot_a2`, change
the function in metal only: A1 adds one interrupt cause, and A2 mends the
register interface, so that an access withdrawn by a master reset is not
performed and a read of a counter restarts it with no event lost. The
1,200 MHz grade, `puttyroot_1200_eco`, is A2's function in a layout of its
own with A0's outline and pins, and carries 4,153 MB/s with an 833 ps clock.

![Routed layout of revision A0](doc/layout.png)

Revision A0's routed layout, run signoff-10 (commit 90cab6b), stream in on the west edge, out on the east.

## Targets and results

| Target | Limit | A0, `puttyroot_eco` | A1, `puttyroot_a1` | A2, `puttyroot_a2` | 1,200 MHz grade, `puttyroot_1200_eco` |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 31 checks | PASS, 31 | PASS, 31 | PASS, 31 |
| clk at SS, both modes, extracted | no negative slack at 909 ps (grade 833 ps) | +23.4 ps | +23.4 ps | +23.4 ps | +20.2 ps |
| Hold at FF, both modes | no negative slack | +4.5 ps | +4.5 ps | +4.5 ps | +5.1 ps |
| Port budgets: 360 ps in and 450 ps out on the stream, 1,000 ps each way on AXI4-Lite, 40% of the period on resets and scan | no negative slack; clk port register skew at SS within 45.5 ps (grade 41.7 ps) | outputs +128.9 ps at SS, +49.9 ps at FF; skew 9.2 ps | +129.1 ps, +49.7 ps; 9.2 ps | +129.1 ps, +49.0 ps; 9.1 ps | +60.8 ps, +48.8 ps; 16.7 ps |
| Clock slew at every clock-tree pin | 60 ps at SS, TT and FF | 52.7 ps | 52.7 ps | 52.7 ps | 51.3 ps |
| Outline | 26,300 to 27,500 um2, aspect 1.52 to 1.68 | 26,916 um2, 1.60 | the same | the same | the same, A0's pins |
| Utilization at the floorplan | 48%, within half a point | 48.01% | 48.01% (A0's) | 48.01% (A0's) | 48.06% |
| Signal layers | M1 to M7 | no net above M7 | the same | the same | the same |
| Static IR drop, VDD / VSS | 2% a rail, of which 1.0% for the block | 0.68% / 0.81% | 0.68% / 0.81% | 0.68% / 0.81% | 0.62% / 0.84% |
| Latency, throughput | at most 1,780 cycles; 3,800 MB/s (grade 4,150) | 1,770; 3,805.8 MB/s | 1,770; 3,805.8 MB/s | 1,770; 3,805.8 MB/s | 1,770; 4,153 MB/s |
| SLVT / RVT share of cells | SLVT at most 25%; RVT at least 35% after recovery | 0.4% / 86.0% | 0.4% / 86.0% | 0.4% / 86.0% | 0.6% / 82.8% |
| Leakage at TT, before and after recovery | lower after (A1 and A2 within 1% of A0's, 0.807 mW) | 0.859 to 0.799 mW | 0.799 mW | 0.799 mW | 0.863 to 0.802 mW |
| Cells: synthesized, placed, final | about 60,000 placed (plan of 48,000 corrected), at most 120,000 | 56,593, 60,456, 61,955 | 56,949, 60,456 (A0's), 61,955 | 56,667, 60,456 (A0's), 61,955 | 56,627, 60,494, 62,250 |
| Full scan, clock gating | every flip-flop but the free spares in 8 chains, shift passes; gated clocks | 6,890 flops, 782 clock gates | 6,893, 782 | 6,893, 782 | 6,893, 782 |

A0's and A1's figures are those of runs signoff-eco-04 and signoff-a1-01,
which release 1.8's run gave again to the last digit. A2's (signoff-a2-01)
and the grade's (signoff-1200-02 for its block, signoff-1200-eco-02) are
release 1.8's run's, which wrote them into `runs/signoff.csv`. Timing, IR
drop, leakage, throughput, latency, the outline and the synthesized cells
are sign-off's figures. Leakage before recovery is the block's. Clock slew,
Vt shares, utilization, placed and final cells and scan shift come from the
project's own checks in the same runs, and the rows of `runs/runs.rst`
(place-22 to eco-05 for A0, place-24 to eco-07 for the grade). Paths through
the SRAMs rest on their typical-only Liberty, so those timing, power and IR
figures are estimates.

## Status

**Release 1.8 is commit 30bfb1f**, revision A2 and the grade laid out
again with A2's function. `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit 1fd937d with an empty build folder and the lock check
gave SIGNOFF PASS for all six levels, `puttyroot`, `puttyroot_eco`,
`puttyroot_a1`, `puttyroot_a2`, `puttyroot_1200` and `puttyroot_1200_eco`,
and both tape-out checks passed (run record release-1.8). The commits after
1fd937d change the CI target, documents and run records only. Every own
check passed but the grade's hold report, which is listed below. CI
passed on 55031f0, whose code is the release's, in 13.3 minutes.
`signoff/pending` is empty, and the testbench equals the locked copy.

What changed since release 1.7 (commit c4e10f3), and why: an AXI4-Lite
access that a master in reset withdrew was still performed, and a counter
could only be cleared by a write, which lost the events between a read and
its clear. A2's slave performs only an access that transferred and returns
to idle after one that did not, and a read of a counter restarts it in the
same cycle. A2 is a metal-only patch of A1's database with 10 spares (run
record metal-a2). The grade now carries A2's function in a new layout, which
needed a routability target and a hold repair in the routing ECO (run record
grade-a2). The interface states the mended rules and the AXI4-Lite timing.
`doc/releases.rst` gives every release, what changed and why.

Closed: the specification, reference model and testbench, bit-exact
against the model on the RTL and the final netlists; the schedule bound
and the RS decoder's cycle budgets; the whole flow to GDS and the
leakage-recovery ECO; revisions A1 and A2 in metal only with their proofs;
the 1,200 MHz grade in A0's footprint; the hand-off views of every revision.

Open (the full list with their runs is `doc/open_items.rst`):
- The grade's hold report fails its own bound on the SRAM inputs: 34 hold
  buffers on the block and 30 on its hand-off level, against A0's 11. The
  bound stays, and `make signoff` reports the miss.
- A2's slave takes any VALID high at the handshake edge as a transfer, so a
  master that breaks the protocol outside reset can still have an access
  performed.
- The ID register and the Liberty cell name do not tell the grade from A2.
- The SRAMs' timing and power rest on a typical-only view.
- CI cannot share the machine with a whole sign-off run, which needs its
  memory.

## Use

You need the installed `signoff` command, which is the project's
sign-off, and the tools that `tools/README.rst` names with their versions
and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | The test command that `.ci/run` calls: lock, design, bench, coverage and mutants checks, the RTL benches, A0's and the grade's flow through placement with equivalence and the floorplan check, A2's design check and the grade's design and bench checks (A2's bench at 833 ps), and `signoff --early` on A0, A2 and the grade |
| `make signoff` | All six levels to GDS, their whole sign-off runs and the own checks; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make views` | Revision A0's hand-off views: GDS, LEF, SS, TT and FF Liberty, netlist, SPEF and SDC |
| `make a1`, `make a2` | Revisions A1 and A2: the patched sources and the metal patch on the previous revision's database, to its GDS |
| `make grade` | The 1,200 MHz grade: the block's flow with the grade's constraints and settings on the A2 RTL, to GDS |

The full command and folder tables are in `doc/usage.rst`. The documents
in `doc/` are the specification, interface, microarchitecture, integration
notes, design review, releases and open items, and `runs/` holds the run
records.
