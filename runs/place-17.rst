place-17: the outline at 48% and where its added area goes
==========================================================

The specification's outline now holds the corrected size, about 60,000
placed cells, at 48% utilization. The floorplan script sizes the core from
the scan netlist's cells, the macros and the counted taps, and settled in two
rounds::

  floorplan: round 1, core 25274 um2 in 464 rows, taps 95.9 um2, utilization 48.38%
  floorplan: round 2, core 25477 um2 in 464 rows, taps 95.9 um2, utilization 48.00%
  floorplan: core 203.364 x 125.280 um, 464 rows, cells 8601.1 um2, macros 3531.3 um2

The core grew by 2,547 um^2 over release 1.0. Its use was judged from the
routed layout of signoff-06, with a map of track use by 2.7 um tile and
layer taken from the routed DEF, a picture of the cells by unit (each
unnamed cell takes the unit of the registers that it connects to), and the
slack histogram by unit. The Chien array in the south-west was the only
crowded region, with M4 to M7 at 80 to 90% of their tracks over an oval of
about 40 x 50 um. The worst setup endpoints were the syndrome RAMs' inputs,
driven from the sequencer.

Each variant was laid out from the same synthesis through detailed routing,
in a scratch build on 7 threads. place-17 and place-18 used the first clock
tree script of this round, place-19 and place-20 the second (see cts-08),
so the setup figures compare within each pair. Hot tiles are 2.7 um tiles
whose busiest layer of M4 to M7 uses over 70% of its tracks.

========  ==============================  ============  ========  =========
Run       Floorplan                       Setup, route  Overflow  Hot tiles
========  ==============================  ============  ========  =========
place-17  column at 20%                   +63.6 ps      none      83
place-18  column at 23.5%                 +7.2 ps       none      98
place-19  column at 17%                   +57.1 ps      none      109
place-20  column at 20%, density 0.52     +49.3 ps      none      47
========  ==============================  ============  ========  =========

Setup is at SS on extracted wires after detailed routing, in the functional
constraints with ``scan_en`` free as the flow reads them. Hold at FF was met
in every variant, at +4 to +9 ps.

Moving the column east (place-18) put its pin channel into the sequencer's
region and stretched the sequencer's paths into the syndrome RAMs::

  route setup clk worst 7.2 ps  (u_frame_sequencer.exec_op[1] to u_syn_ram0.u_macro)

Moving it west (place-19) left the BM solver and the Chien array less room
beside the column. A lower placement density (place-20) spread the Chien
array and roughly halved its hot tiles, but cost about 15 ps of setup, and
with the clock script of cts-10 three of its SRAM clock buffers shared one
feed net and broke the clock slew limit (70.5 ps at SS at
``clock_sram_u_syn_ram0_u_macro/A``).

The column stays at 20% and the density at 0.60 (place-21, the run that
went on to sign-off). Its routed layout has 78 hot tiles and 83% of the
tracks in use at the Chien array's peak, as release 1.0 had (78 tiles, 90%).

==============================  ==============  ==============
Figure                          route-09        route-10
==============================  ==============  ==============
Core area                       22,930 um^2     25,477 um^2
Die                             197.3 x 123.1   207.7 x 129.6
Utilization at the floorplan    53.30%          48.00%
Placed cells, placement         59,682          59,725
Cells after routing             65,160          65,216
Setup at SS, routed             +46.8 ps        +37.3 ps
Hold at FF, routed              +7.6 ps         +4.9 ps
Hot tiles, M4 to M7             78              78
==============================  ==============  ==============

Not measured: the variants' power and IR drop, and sign-off of any variant
but place-21. The maps and the unit picture of the variants were made with
short scripts outside the repository.

The maps are now part of the flow as ``make congestion-map`` and
``make unit-map`` (Puttyroot-ECC specification, section Floorplan). They read
the layout through OpenROAD's database rather than the DEF's text. On the
release layout they give the figures above, 78 hot tiles and 83.1% at the
peak, which agree with the earlier scripts' map of the same DEF tile for
tile as to which tiles are hot. 279 of the tile and layer figures differ by
up to 2.4 points, because the earlier script found tile indices in floating
point and put a wire that lies on a tile edge (for example y = 8.1 um) into
the tile below. The earlier script also divided the narrow east column of
tiles (2.48 um) by a full tile's tracks. The wire length per layer agrees to
within 0.004%.

The routed DEFs of place-18 and place-19 were mapped again from their
scratch builds. place-18 gives 98 hot tiles, as in the table. place-19 gives
112 against 109, because four tiles within 2.4 points of 70% crossed it and
one fell below it through the edge rule above. The scratch builds of
place-17 and place-20 have since been overwritten by later runs, so their
DEFs no longer hold those variants, and the table keeps the earlier figures.

The unit picture differs more from the earlier one. The earlier script read
each net's pins only from the net's first line in the DEF, and 5,987 nets of
the release layout continue their pins on further lines, so it saw fewer
neighbours. It left 555 cells without a unit (now 10), took ties in file
order and gave the Chien search 14,044 cells (now 11,952). The units lie in
the same places, except along the west edge south of the row syndrome unit,
which the earlier picture shared between the Chien search and the row
syndrome unit and the new one gives to the BM solver.
