leakage-01: threshold voltages swapped by slack on the closed database
======================================================================

``make leakage-eco`` took the closed database in ``build/puttyroot/layout``
(the layout of eco-02 and signoff-04, 54,245 cells, 0.0% RVT and 1.8%
SLVT) and moved its logic cells to
RVT wherever setup at SS and hold at FF allowed it. The stage ran on 4
threads pinned to 4 cores and took 41 seconds from the closed database to
the ECO's GDS: 3 s of extraction, 21 s of swapping, 8 report sessions of
about 2 s each, and the GDS merge. A second run on 8 threads wrote the same
DEF, byte for byte, and the same list of swaps.

Method
------

The router's session reads the closed database, the SPEF extracted from it
in a session of its own, and the functional constraints with ``scan_en``
left open, as the routing stages do. It measures each cell's worst setup
and hold slack and its delay, then swaps all candidates to RVT, measures
them again and restores them. The difference in delay is each cell's
growth as RVT. Clock tree cells (buffers, clock gates, the delay buffers at
the roots), lockup latches, taps and fill are not candidates.

A cell whose slack stays at or above the floors with every candidate RVT is
swapped at once, since no mix can leave its paths with less. The rest go in
batches of 2,000 in decreasing order of slack, each cell only while its
slack less its growth keeps the floor. After each batch the design is
timed again, and every swapped cell on the nets of a path below a floor is
reverted. The floors are 15 ps of setup and 5 ps of hold, because this
session read setup 10 ps worse than sign-off on the closed database. SLVT
cells that could not take RVT were tried as LVT. Finally each fill and
decap cell takes the threshold voltage of its left neighbour, which is the
rule that the fill step follows.

======================  ========  ========  =====
Step                    Tried     Kept      RVT
======================  ========  ========  =====
All-RVT slack at floor  27,446    27,446    27,446
Batches 1 to 15         27,945    18,224    45,670
SLVT to LVT             477       76
======================  ========  ========  =====

No cell was made SLVT. Each SLVT cell leaks far more than an LVT one, and
the floor of 35% RVT was passed by 49 points without it, so no trade of one
SLVT cell for more RVT cells elsewhere was tried.

The report sessions then time the closed and the ECO database in each mode
at one corner a session, with the mode's own constraints. They agreed with
the swapping session: setup 15.2 ps and hold 8.7 ps on clk. The full report
is ``build/puttyroot_eco/layout/leakage_recovery.rpt``::

  after, func mode, SS: build/puttyroot_eco/layout/final.odb
    setup axil_clk worst 60.8 ps
    setup clk worst 15.2 ps
    setup total negative slack 0.0 ps
    registers and macros without a setup check: 0 of 6626

Results
-------

Cells by threshold voltage, from ``make vt-mix-eco`` on the ECO's DEF and
``scripts/vt_mix.py`` on the closed one (taps, fill and decaps left out):

======  ================  ================
Vt      Before            After
======  ================  ================
LVT     53,278 (98.2%)    8,168 (15.1%)
SLVT    961 (1.8%)        401 (0.7%)
RVT     6 (0.0%)          45,676 (84.2%)
======  ================  ================

By unit, RVT ranges from 72% (``u_syn_ram1``'s logic) and 76%
(``u_chien_search``) to 100% (``u_bm_solver``). The clock tree's 1,671
cells stay as they were.

Sign-off on the ECO database (``signoff run signoff/puttyroot_eco.toml
--only timing`` and ``--only frozen,power``) against the frozen design's
whole run on the same closed DEF. The leakage before is from ``signoff run
signoff/puttyroot.toml --only power``, which gave the same 0.858 mW as the
whole run:

======================  ==========  ==========
Figure                  Before      After
======================  ==========  ==========
Setup, func, SS         +44.5 ps    +21.3 ps
Hold, func, FF          +5.5 ps     +8.5 ps
Setup, shift, SS        +2012.7 ps  +1940.9 ps
Hold, shift, FF         +5.5 ps     +8.5 ps
Leakage at TT           0.858 mW    0.800 mW
======================  ==========  ==========

The timing group passed (slack, clocks, electrical, sdc, constrained,
exceptions, corners, parasitics), and frozen passed all 26 items: ports,
pins, pin order, outline, placement, clock tree, logic, and the wires and
vias on M1 to M9. The kinds netlist and base_layers fail on any change of
threshold voltage (45,746 and 212,176 changes) and are not kept.

Leakage fell by only 7%, because the six SRAMs' Liberty views give 0.773 mW
of it. The standard cells' own leakage, from the power check's instance
list, fell from 0.085 mW to 0.026 mW.

``signoff run signoff/puttyroot_eco.toml --only layout,goals`` passed
placement, macros, grid, routing, power and ir (static drop 0.58%), with
antenna not applicable on this kit. Of the goals, leakage, die area and
aspect passed. The two bench goals had no figure, because the bench was not
part of that run, so the group ended in error.

Open
----

drc, lvs and the logic checks (equiv, rtl, gatesim, structure, crossings)
were not run on the ECO database here, and neither was a whole sign-off.
The GDS places RVT cells and fill beside LVT ones where the closed database
had none, so drc is the check most likely to find something new. Setup on
clk now has 21 ps at sign-off, against 45 ps before, and 4,233 cells have
less than 25 ps in the flow's timing, so a new closed database with less
slack will give fewer RVT cells.
