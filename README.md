# Puttyroot-ECC

**Release 1.5, revision A1, is commit 5e6d6b3: a change of function made
in metal only on the tape-out database of revision A0.** Its figures come from
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of the release
commit with an empty build folder, beside the specification's limits, so
that sign-off's lock check applied (run record release-1.5), and from the
whole sign-off run signoff-a1-01 (`puttyroot_a1`, commit ed8937d) that
recorded A1's figures (run record metal-a1). The A0 levels are those of
release 1.4 (signoff-10 and signoff-eco-04, layouts of commits 90cab6b and
da92923), rebuilt exactly. The commits after 5e6d6b3 change only run records
and documents. CI (`.ci/run`, empty `HOME` and build folder) passed in
8 minutes.

## What changed since release 1.4, and why

Release 1.4 (commit 0d52355, run record release-1.4) was revision A0, the
tape-out base, with spare cells and a metal-programmable revision field,
and its trial showed that a metal patch passes sign-off's frozen check. But
no metal revision had been signed off, no proof of a patched netlist had
finished, and no used spare was scanned. Firmware also asked for a new
interrupt cause. Release 1.5 makes that change as revision A1, in metal
only, and signs it off as a third level.

- **Recovered, IRQ_STATUS and IRQ_ENABLE bit 3.** Set when a status beat
  leaves with uncorrectable 0 and level2_rows or level3_rows nonzero: a
  frame that only the outer code could correct, close to the code's limit,
  whose page should be rewritten. ID reads 0x50520101. Nothing else of the
  function changes (interface, section Registers; integration notes,
  section Revisions and spares).
- **Made in metal only.** `flow/a1_patch.tcl` starts from the A0 database
  of `puttyroot_eco`, checked against `tapeout/A0.sha256`, and connects 35
  of the 709 spares that `eco/a1/spares.tsv` lists, in 7 control clusters:
  3 SDFHx1, 8 NOR2, 4 NAND2, 4 AO22, 4 AOI21, 3 OAI21, 2 AND2, 2 XOR2,
  2 INVx2, 2 BUFx8 and 1 AOI22, 0.9 to 12.6 um from what they serve. The
  revision bit moves to its tie-high cell. Only the 43 touched A0 nets and
  the 35 new ones are rerouted. Sign-off's frozen check: 0 cells added,
  removed, resized or moved, base layers, placement, pins and outline kept,
  the three new clock sinks allowed.
- **The new registers on their fields' clock leaves and in scan.** Each new
  flop takes the clock leaf of the A0 register of its field, with its D
  logic written for that leaf, and is threaded into scan chain 5 between
  two flops of the same leaf (chain 5: 865 flops, `scan_out` inverted
  against A0). The write-data bit gets a buffer at its pin and spare gates
  for hold at FF.
- **A proof of a patched netlist.** The trial's undecided proofs came from
  the spare flop having no partner by name in synthesis's register record.
  The A1 synthesis now names each register that a spare flop takes over
  after that spare, and sign-off's equiv and rtl, and the project's
  equivalence check, prove the patched netlist against the A1 RTL.
- **A1's sources are patches.** `eco/a1/` holds the RTL, bench and model
  changes, which make applies to copies under `build/puttyroot_a1/src`, so
  `rtl/`, `tb/` and `model/` stay at A0 and `make tapeout-check` still
  proves that a build gives the A0 database. The bench's directed checks of
  bit 3 (design review, rows A1-1 to A1-5) are folded into its twelve runs.
- **Three levels.** `make signoff` builds and signs off `puttyroot`,
  `puttyroot_eco` and `puttyroot_a1`, runs the own checks on all three final
  databases (on A1 with the threaded flops and a spare report that names
  each used spare from the patch's table), and checks the tape-out files of
  both revisions (`tapeout/A0.sha256`, `tapeout/A1.sha256`). CI adds A1's
  lock, design and bench checks and the early check of its synthesis
  netlist.

| Figure (sign-off, TT power) | A0, `puttyroot_eco` (signoff-eco-04) | A1, `puttyroot_a1` (signoff-a1-01) |
|---|---|---|
| Cells added, removed, resized, moved | | 0, 0, 0, 0 |
| Nets rerouted (sign-off's count) | | 77 |
| Spares used | none | 35 of 709 |
| Setup at SS / hold at FF, both modes | +23.4 / +4.5 ps | +23.4 / +4.5 ps |
| Leakage at TT | 0.799 mW | 0.799 mW (goal: within 1%, 0.807) |
| Workload power at TT | 44.00 mW | 44.01 mW |
| Static IR drop | 0.81% | 0.81% |
| Clock slew, worst of SS, TT, FF | 52.7 ps | 52.7 ps (10,734 pins) |
| Port registers from the mean arrival at SS | 8.5 ps | 8.5 ps |
| Hold buffers | 1,043 | 1,043 |
| RVT / SLVT share | 86.0% / 0.4% | 86.0% / 0.4% |
| Throughput, latency | 3,805.8 MB/s, 1,770 cycles | 3,805.8 MB/s, 1,770 cycles |

The new paths keep their slack: the write-data pin path 606 ps of setup
against its 1.0 ns input budget and 26.5 ps of FF hold, the status event
into the new flop 559 ps and 69 ps, the read data and `irq` paths 56 ps or
more, and each threaded scan link 24 to 35 ps of shift hold at FF (run
record metal-a1).

## The block

Puttyroot-ECC is the hard decoder of one flash channel: a generalized
concatenated code of binary BCH rows over GF(2^10) with Reed-Solomon codes
down the frame's syndromes. It takes a 4 KB frame as 592 beats of 64 bits,
corrects up to 4, 6 or 8 errors a row at three levels, and sends 512 data
beats and a status beat 1,770 cycles after the first input beat. It is one
flat ASAP7 macro, `puttyroot`, for 1,100 MHz at the slow corner, with four
256x64 data banks and two 128x64 syndrome RAMs. Revision A0 is its
leakage-recovered level, `puttyroot_eco`, and revision A1, `puttyroot_a1`,
is a metal-only patch of that database.

![Routed layout of puttyroot](doc/layout.png)

The picture is the routed layout of run signoff-10 (revision A0, commit
90cab6b): the two syndrome RAMs stacked at 20% of the width and
the four data banks in two back-to-back pairs along the north edge, with
their hatched pin channels, the stream input on the west edge and the output
on the east. The spare cells and the revision field's tie cells are drawn in
magenta. Power straps and signal wires are hidden. The leakage-recovered
level has the same placement and wires.

![Revision A1 with the used spares](doc/layout_a1.png)

Revision A1 (run signoff-a1-01, commit ed8937d) has the same placement: the
35 spares that its patch uses are drawn in cyan, the free ones in magenta,
in the clusters around the register file and the AXI4-Lite slave at the
middle of the south edge.

**Status: signed off.** All three levels, `puttyroot`, `puttyroot_eco`
(revision A0) and `puttyroot_a1` (revision A1), end SIGNOFF PASS with the
release bars and the lock check applied, from a clean checkout with an
empty build folder, each with its record compared, and every own check
passes: the RTL benches of both revisions, the four-state and scan-shift
checks, clock, hold-buffer and spare-cell reports of every final database,
and the tape-out checks of A0 and A1 (run record release-1.5).
`signoff/pending` is empty.

![Track use of the routed layout](doc/congestion_map.png)

![Cells of the routed layout by unit](doc/unit_map.png)

The maps are drawn by `make congestion-map` and `make unit-map` from the
same layout (specification, section Floorplan).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, block | SIGNOFF PASS, release bars | PASS, 29 checks (30 with the lock check) | signoff-10, release-1.5 |
| Sign-off verdict, ECO level (A0) | SIGNOFF PASS, release bars | PASS, 31 checks (32 with the lock check) | signoff-eco-04, release-1.5 |
| Sign-off verdict, revision A1 | SIGNOFF PASS, release bars | PASS, 31 checks (32 with the lock check) | signoff-a1-01, release-1.5 |
| Revision A1 in metal only | no cell added, removed, resized or moved; base layers kept | 0, 0, 0, 0; 77 nets rerouted; frozen check PASS | signoff-a1-01 |
| Revision A1's function | equiv and rtl pass against the A1 RTL | both PASS (112 of 21,522 rtl points on random runs, as on A0) | signoff-a1-01 |
| Revision A1's leakage | within 1% of A0's ECO level (0.807 mW) | 0.799 mW | signoff-a1-01 |
| clk at SS, both modes, extracted | 909 ps, no negative slack | +65.1 ps block, +23.4 ps after the ECO | signoff-10, signoff-eco-04 |
| Hold at FF, both modes | no negative slack | +2.3 ps block, +4.5 ps after the ECO | signoff-10, signoff-eco-04 |
| Hold buffers | at most 2,250 in the block | 1,043 (205 scan-in, 823 functional D, 11 SRAM, 4 other), all three levels | `make hold-report`, spares-01 |
| Spare cells | 1 to 2% of the cells, every control register near a spare flip-flop | 709 (1.2%), control registers within 10.9 um (limit 15); free on A0, 35 in use on A1 as listed | `make spare-report`, `make a1-checks`, spares-01, metal-a1 |
| Tape-out database | a build gives the files of each revision | equal to `tapeout/A0.sha256` and `tapeout/A1.sha256` | `make tapeout-check`, release-1.5 |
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
| Clock slew, every clock-tree pin | 60 ps at SS, TT and FF, both modes | 52.7 ps at SS, 45.7 at TT, 42.3 at FF, all three levels | `make clock-report`, spares-01 |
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
kept checksums of the A0 database with the check that a build repeats them;
revision A1 made in metal only from the spares, with its new flops on their
fields' clock leaves and in scan, its function proved against the A1 RTL,
its own checks and tape-out checksums, and the method that decides a proof
of a patched netlist (design review A1-1 to A1-5); the clock slew at every
clock-tree pin, corner and mode; the whole flow to GDS and the whole
sign-off of all three levels; the leakage-recovery ECO; the hand-off views
of both revisions (`make views`, `make a1-views`); the floorplan, scan
shift, four-state, Vt-mix, clock and slack checks. The RTL is frozen at
commit fbbd761 but for the revision field (commit f3893c6); revision A1's
changes are the patches in `eco/a1/`. `signoff/pending` is empty.

Open, as weaknesses rather than failed checks:
- The A0 DEF and netlist themselves are not in the repository, which the
  statement of work keeps free of routed databases and netlists: only their
  checksums are, and a metal revision starts from a build of
  commit 0d52355, which `make tapeout-check` has shown equal. The same holds
  for the A1 files and `tapeout/A1.sha256`. If the tools
  installed then no longer repeat the flow exactly, the files must come from
  the release run's build folder, which is kept outside the repository.
- The hold buffers rose from 819 to 1,043 and the hot tiles from 62 to 75
  (peak 90.4% on M7 in the Chien array) with the A0 netlist and the spares;
  11 buffers sit again on a syndrome RAM's write data. Hold at FF is +2.3 ps
  on the block. No cause was chased (run record spares-01).
- Revision A1 took 35 spares, most of the logic of the clusters around the
  register file (c02, c12 and c15 keep few gates), and two of its gates
  stand 11.2 and 12.6 um from what they serve, beyond the plan's 10 um. A
  later revision near the register file will reach further, and the next
  base revision's spare plan should give that unit more gates (specification,
  section Revision A1).
- The patch script names A0 nets as synthesis named them. That is safe only
  on the A0 database, which the script checks by its checksum before it
  changes anything.
- Sign-off's DRC deck runs on a sample of 55 of the die's 273 windows, of
  which at most one covers patch cells. The router and sign-off's routing
  check found no violation, but the deck has not judged most of the patch.
- Bit 3 of a late frame is checked on the RTL only, by the decode deadline
  bench, since no port can make a frame late. The mutant draw did not fall
  on bit 3's logic; directed faults stand in (specification, section Checks
  of A1 seen to fail).
- `axil_rst_n` leaves IRQ_STATUS and IRQ_ENABLE bit 3 as it leaves bits 2:0,
  since that reset keeps the core's registers; the bench checks that. Only
  `rst_n` clears them.
- The proofs hold `scan_en` at 0, so the threaded scan links rest on the
  scan-shift simulation and the shift timing. Chain 5 is now the longest,
  865 flops against 856 to 862, and its `scan_out` is inverted against A0.
  The scan check reads the patch's chain changes from the lines that the
  patch script writes, so a change of their wording needs the same change
  in `scripts/scan_chains.py` (an unreadable line fails the check).
- Free spare flip-flops hang on no clock tree and no scan chain. A patch
  wires a spare flop's clock to a leaf of its field's clock and threads it
  into a chain, as A1 does. The scan-chain checks tell free spare flops by
  their names (`spare_*`).
- CI runs its four targets two at a time to stay within 20 minutes with
  A1's bench and early check; one at a time it took 17.4 minutes on a quiet
  machine.
- The locked testbench is A0's and expects ID 0x50520100. A1's bench is a
  patch of it, so each later revision needs its own patch.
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
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutants checks, the RTL benches, then synthesis, placement, equivalence, `signoff --early` and the floorplan check; for revision A1 the lock, design and bench checks and `signoff --early` on its synthesis netlist |
| `make place` | Synthesis, floorplan, power grid, placement and scan stitching |
| `make final` | Every stage of `puttyroot` to its final database and GDS |
| `make leakage-eco` | The leakage-recovery ECO on the closed database, to its own GDS |
| `make views` | Hand-off views: GDS, LEF, SS, TT and FF Liberty, netlist, SPEF and SDC |
| `make signoff` | All three levels to GDS, their whole sign-off runs and the project's own checks; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make a1` | Revision A1: the patched copies of the RTL, bench and model, the A1 synthesis with the spare flops' names, and the metal patch on the A0 database to its GDS |
| `make a1-checks`, `make a1-rtl-bench`, `make a1-equivalence`, `make a1-views`, `make a1-picture` | On revision A1: four-state, scan shift with the threaded flops, clock, hold, Vt mix and spare reports; the RTL benches; equivalence of the patched netlist; hand-off views; the layout picture with the used spares in cyan |
| `make rtl-bench` | The RTL benches that read internal signals: `make schedule-bench`, `make cutoff-bench` and `make hazard-bench` |
| `make spare-report` | The spare cells of the final database (or of `SPARE_REPORT_DB`) by master and cluster with area and leakage at TT, each unit's distance to the nearest spare flip-flop, and a check that every spare is free and where placement fixed it |
| `make tapeout`, `make tapeout-check` | The compressed DEF and netlist of a revision from a build (`TAPEOUT_REVISION=A0`, `puttyroot_eco`, by default, or `A1`, `puttyroot_a1`), and their comparison with `tapeout/A0.sha256` or `tapeout/A1.sha256` |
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
| `eco/` | The changes of revision A1 as patches of the RTL, bench and model, and the table of the spares that its metal patch uses |
| `constraints/` | One SDC for each mode |
| `flow/` | The layout scripts, by stage, the ECO, revision A1's metal patch and the views |
| `views/` | The committed LEF abstract and SS, TT and FF Liberty of A0, written by `make views`, and of A1 in `views/a1/` |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | The project's own checks and make includes |
| `signoff/` | Sign-off configurations of the three levels, the specification's limits and the pending list |
| `runs/` | The table of runs and a record of each run that decided something |
