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
| Sign-off verdict | SIGNOFF PASS, release bars | PASS, 32 checks | PASS, 32 | PASS, 32 | PASS, 32 |
| clk at SS, both modes, extracted | no negative slack at 909 ps (grade 833 ps) | +23.4 ps | +23.4 ps | +23.4 ps | +19.4 ps |
| Hold at FF, both modes | no negative slack | +4.5 ps | +4.5 ps | +4.5 ps | +6.0 ps |
| Port budgets: 360 ps in and 450 ps out on the stream, 1,000 ps each way on AXI4-Lite, 40% of the period on resets and scan | no negative slack; clk port register skew at SS within 45.5 ps (grade 41.7 ps) | outputs +128.9 ps at SS, +49.9 ps at FF; skew 9.2 ps | +129.1 ps, +49.7 ps; 9.2 ps | +129.1 ps, +49.0 ps; 9.1 ps | +90.3 ps, +47.2 ps; 15.3 ps |
| Clock slew at every clock-tree pin | 60 ps at SS, TT and FF | 52.7 ps | 52.7 ps | 52.7 ps | 52.6 ps |
| Outline | 26,300 to 27,500 um2, aspect 1.52 to 1.68 | 26,916 um2, 1.60 | the same | the same | the same, A0's pins |
| Utilization at the floorplan | 48%, within half a point | 48.01% | 48.01% (A0's) | 48.01% (A0's) | 48.06% |
| Signal layers | M1 to M7 | no net above M7 | the same | the same | the same |
| Static IR drop, VDD / VSS | 2% a rail, of which 1.0% for the block | 0.68% / 0.81% | 0.68% / 0.81% | 0.68% / 0.81% | 0.62% / 0.52% |
| Latency, throughput | at most 1,780 cycles; 3,800 MB/s (grade 4,150) | 1,770; 3,805.8 MB/s | 1,770; 3,805.8 MB/s | 1,770; 3,805.8 MB/s | 1,770; 4,153 MB/s |
| SLVT / RVT share of cells | SLVT at most 25%; RVT at least 35% after recovery | 0.4% / 86.0% | 0.4% / 86.0% | 0.4% / 86.0% | 0.7% / 82.3% |
| Leakage at TT, before and after recovery | lower after (A1 and A2 within 1% of A0's, 0.807 mW) | 0.859 to 0.799 mW | 0.799 mW | 0.799 mW | 0.864 to 0.803 mW |
| Cells: synthesized, placed, final | about 60,000 placed (plan of 48,000 corrected), at most 120,000 | 56,593, 60,456, 61,955 | 56,949, 60,456 (A0's), 61,955 | 56,667, 60,456 (A0's), 61,955 | 56,627, 60,494, 62,325 |
| Full scan, clock gating | every flip-flop but the free spares in 8 chains, shift passes; gated clocks | 6,890 flops, 782 clock gates | 6,893, 782 | 6,893, 782 | 6,893, 782 |

The figures are those of release 1.9's run (run record release-1.9), which
compared them with `runs/signoff.csv` under the release bars: A0's, A1's and
A2's are those of runs signoff-eco-04, signoff-a1-01 and signoff-a2-01,
which it gave again, and the grade's are its runs signoff-1200-04 (block)
and signoff-1200-eco-04. Timing, IR
drop, leakage, throughput, latency, the outline and the synthesized cells
are sign-off's figures. Leakage before recovery is the block's. Clock slew,
Vt shares, utilization, placed and final cells and scan shift come from the
project's own checks in the same runs, and the rows of `runs/runs.rst`
(place-22 to eco-05 for A0; place-24 and cts-15 to eco-08 for the grade). Paths through
the SRAMs rest on their typical-only Liberty, so those timing, power and IR
figures are estimates.

## Status

**Release 1.9 is commit eb7fd73.** `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of commit 5a78b70, with an empty build folder and the
lock check, gave SIGNOFF PASS with the release bars for all six levels,
`puttyroot`, `puttyroot_eco`, `puttyroot_a1`, `puttyroot_a2`,
`puttyroot_1200` and `puttyroot_1200_eco`; the tape-out checks of A0, A1
and A2 passed, and so did every own check (run record release-1.9). The
commits after 5a78b70 change documents, run records, the grade's picture
and the grade hand-off level's rows of `runs/signoff.csv`, written again
from the run's build with the run's figures. CI passed on 5a78b70 in 10.6 minutes. `signoff/pending` is
empty, and the testbench equals the locked copy.

What changed since release 1.8 (commit 30bfb1f), and why: the grade's upper
syndrome RAM was clocked after the registers that feed it at FF, so hold
repair put 34 buffers on its inputs, over A0's bound of 11, and release 1.8
was run with `--record` only. The grade's syndrome RAMs now hang higher up
the clock tree, 11.5 and 20.7 ps ahead of their registers at FF, and no
hold buffer stands on an SRAM input; its SRAM clock buffers stand clear of
the rows under the macros' halos, which keeps the static drop within the
block's share (run record grade-sram-clock). The routing ECO's hold repair,
which no layout needs now, stands in `flow/eco_hold_repair.tcl`, outside
every target; it ran inside the routing ECO at commit 30bfb1f. The grade's
hand-off views in `views/1200` follow its new layout. `make signoff` checks
A2's tape-out files. A0, A1 and A2 are unchanged.
`doc/releases.rst` gives every release, what changed and why.

Closed: the specification, reference model and testbench, bit-exact
against the model on the RTL and the final netlists; the schedule bound
and the RS decoder's cycle budgets; the whole flow to GDS and the
leakage-recovery ECO; revisions A1 and A2 in metal only with their proofs;
the 1,200 MHz grade in A0's footprint, with its SRAMs clocked ahead of
their registers; the hand-off views of every revision.

Open (the full list with their runs is `doc/open_items.rst`):
- A2's slave takes any VALID high at the handshake edge as a transfer, so a
  master that breaks the protocol outside reset can still have an access
  performed.
- The ID register and the Liberty cell name do not tell the grade from A2.
- The SRAMs' timing and power rest on a typical-only view.
- The grade's syndrome RAMs close their setup on the driving side after
  giving up about 40 ps for their earlier clock.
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
