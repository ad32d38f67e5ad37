metal-01: a trial metal-only change on the spare cells
======================================================

The trial makes a small, made-up functional change on the leakage-recovered
database with spares, in metal only, and judges it with the sign-off
command's frozen check. Bit 0 of LAST_STATUS, as the AXI4-Lite read returns
it, is inverted through a spare flip-flop and two spare gates of the nearest
control cluster, and the revision field of the ID register is set to 0x01.
No cell is created, moved or resized. The change is not meant for the chip.
A second form of the same change, with one spare gate, was routed and
judged beside it to compare the cost of the two.

The trial was first made on a scratch database, because the A0 database
was not yet available, and then repeated on A0 with the same script (section
Repeat on A0). The scratch database came from a block build of the working
tree at commit d9faf6e with the spare cells and the revision field added but
not committed (flow/spares.tcl, scripts/spare_plan.py, rtl/metal_revision.sv
and the changes to the Makefile, flow/config.tcl, flow/place.tcl and
rtl/ecc_regs.sv). That build placed 753 spare cells in 39 control and 10
datapath clusters. ``make leakage-eco`` then recovered leakage on a copy of
it (53,994 of 59,311 logic cells RVT, setup 15.0 ps and hold 5.9 ps in its
own session). The sections below give the scratch run unless they say
otherwise.

The change
----------

The register ``u_ecc_regs.last_status[0]`` is an ``SDFHx1``, so the read
logic takes its ``QN`` (the OA211 ``_069354_``, pin ``A1``). Its next state
comes from the AND2 ``_071019_``, and its clock from the clock gate of
LAST_STATUS. The patch builds a second copy of the bit that holds the
complement:

* a spare AND2 repeats ``_071019_`` from the same two nets (``_013067_`` and
  ``net2945``),
* a spare inverter inverts its output,
* the spare flop registers that, and its ``QN`` (the bit as stored, where
  the read logic took the complement) drives ``_069354_/A1`` in place of the
  old register.

The old register and its gate stay connected, so the scan chain is
unchanged (``last_status[0]`` still feeds ``last_status[6]/SI``). The spare
flop's ``SE`` and ``SI`` stay on the cluster's tie-low net, so it is not on
a chain. After a reset LAST_STATUS now reads 0x00000001.

The revision bit 0 net ``u_ecc_regs.u_revision.revision[0]`` moves from
``L`` of its ``u_low`` tie cell to ``H`` of the ``u_high`` cell beside it, so
ID reads 0x50520101. The ``H`` pin was not open in the database but sat on a
synthesis net with no load (``_009257_``), so the two cells trade nets.

Cells used
~~~~~~~~~~

The cluster nearest to the register with a free flop, inverter and AND2 was
``c01``, whose tie cell is 7.13 um from the register. Distances are
Manhattan, between cell centres.

==================================================  ===================  =========================  =======================
Cell                                                Master               From the register          From ``_069354_``
==================================================  ===================  =========================  =======================
``spare_c01_and2x2_6``                              AND2x2_ASAP7_75t_L   7.80 um                    6.43 um
``spare_c01_invx2_0``                               INVx2_ASAP7_75t_L    7.32 um                    5.94 um
``spare_c01_sdfhx1_13``                             SDFHx1_ASAP7_75t_L   9.23 um                    7.86 um
``u_ecc_regs.u_revision.g_bit[0].g_cells.u_high``   TIEHIx1_ASAP7_75t_R  0.378 um from ``u_low``    n/a
==================================================  ===================  =========================  =======================

The spare flop's clock pin was moved from the tie net to
``clknet_0__007285_``, the leaf net of ``clk`` below the clock gate
``clockgate$_6`` (``ICGx1_ASAP7_75t_L``, enabled by the status beat), driven
by ``clkbuf_0__007285_`` (``BUFx12_ASAP7_75t_L``). It is the only leaf below
that gate and clocks LAST_STATUS bits 0 to 7, so the spare flop is gated
exactly as the register that it replaces. Its nearest pin on the leaf is the
old register's, 9.23 um away, and the leaf buffer is 12.1 um away. The leaf
went from 8 to 9 sinks, its load at SS from 3.5 fF to 5.1 fF and its buffer's
delay from 23.9 ps to 24.8 ps.

The patch script
----------------

``metal_patch.tcl`` reads the ECO's ``final.odb`` in the layout tool and
finds every object by query: the register by name, its next-state gate and
read loads by their nets, the nearest control cluster with free cells (a
spare is free while its inputs are on the tie net and its output is open),
the clock gate by climbing from the register's clock pin through buffers,
and the leaf nets below it. It clears dont_touch on the used cells, the tie
net and the revision net, opens an incremental global route, reconnects,
destroys the wires of every touched net, closes the incremental route and
runs the detailed router with ``-bridge_antennas``, so that an antenna cure
cannot add a diode. It then sets dont_touch again, checks that no cell was
added, moved or resized, and writes the database, DEF and netlist before any
extraction. The whole session took 6 s and the detailed route 1.2 s::

  patch: cluster c01, its tie cell 7.13 um from the register
  patch: the register's clock leaf clknet_0__007285_ hangs below _007285_, driven by clockgate$_6 (ICGx1_ASAP7_75t_L)
  patch: 1 leaf nets below it, nearest clknet_0__007285_ with a pin 9.23 um from the spare flop
  patch: _069354_/A1 moved from _001487_ to eco_last_status_0_read
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  patch: 0 router markers left
  patch: 158387 cells, none added, moved or resized

The router left no marker, stopped on no DRT-1231, and moved no wire of a net
that the patch did not touch: the nine rerouted nets are the three new ones
(``eco_last_status_0_next``, ``eco_last_status_0_next_n``,
``eco_last_status_0_read``) and six touched ones (``_001487_``, ``_013067_``,
``net2945``, ``spare_c01_tie_lo``, ``clknet_0__007285_`` and the revision
net).

Sign-off
--------

The scratch configuration includes the ECO level's limits, names the patched
DEF and GDS, and holds the ECO's ``final.def`` in its ``[frozen]`` table::

  keep = ["base_layers", "outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
  layers = ["V0", "V7", "V8", "V9", "M8", "M9"]
  except = ["spare_c01_sdfhx1_13"]

Note that ``layers`` names the layers that must stay, not those that may
change. A first run listed M1 to M7 and V1 to V6 there and failed on every
one of them (6 of 20 items passed), which shows that the check sees each new
via and wire of the patch::

  fail clock_tree: 1 changes: spare_c01_sdfhx1_13 (was on spare_c01_tie.L, is on clkbuf_0__007285_.Y)
  fail layer/M4: 5 changes: _013067_ (VIA34 new at 129.609 59.628), clknet_0__007285_ (VIA34 new at 128.529 46.812), eco_last_status_0_read (VIA34 new at 130.365 43.836), net2945 (VIA34 new at 113.985 46.044), spare_c01_tie_lo (VIA34 gone from 136.881 43.068)
  fail layer/M7: 1 changes: net2945 (VIA67 new at 129.744 46.8)

The clock tree changes by the one new sink, which ``except`` lists with its
reason. The name is that of the flop that the patch chose, so it must be
given again for each patch. With the held layers V0 and M8 to V9, every run
below that included frozen passed it (14 of 14 items) with these figures:

=================  =====
Figure             Value
=================  =====
cells_added        0
cells_removed      0
cells_resized      0
cells_moved        0
nets_rerouted      9
=================  =====

===================================  =====================================================================  ==========
Run (``signoff run ... --only``)     Result                                                                 Time
===================================  =====================================================================  ==========
``frozen``                           PASS, 14 of 14 items; clock_tree: frozen.except allows 1 changes       110 s
``frozen,slack``                     PASS both; setup 15.929 ps, hold 5.158 ps                              2 min 32 s
``frozen,drc``                       ERROR in drc: the configuration has no files.gds                       2 min
``frozen,drc`` with the patched GDS  PASS both; 0 violations, 24,942 markers in 12 stock rules not judged   4 min 44 s
``frozen,routing,antenna``           PASS; 0 of 61,887 nets open, 0 shorts, 0 rule violations; antenna N/A  4 min 19 s
``structure``                        PASS, 7 of 7 items, once the 33 unread AXI4-Lite inputs were listed    29 s
``slack`` on the unpatched database  PASS; setup 15.928 ps, hold 5.160 ps                                   2 min 11 s
===================================  =====================================================================  ==========

The patched GDS was streamed from the patched DEF as the flow streams its
final one. The DRC deck ran on 55 of the die's 273 windows, and which of them
hold the patch was not found, so the patch area may not have been checked
by the deck. The kit has no antenna rules.

Timing
------

Each corner was read in a session of its own, in functional mode (scan_en at
0), on the layout tool's extraction of the routed wires. Slack in ps:

=======================================================  ========  ========
Path                                                     Before    After
=======================================================  ========  ========
Setup at SS into the old register ``D``                  404.9     404.4
Setup at SS into the spare flop ``D``                    n/a       435.1
Setup at SS, old register to ``reply_rdata[0]``          559.0     moved
Setup at SS, spare flop to ``reply_rdata[0]``            n/a       579.2
Hold at FF into the old register ``D``                   44.0      48.6
Hold at FF into the spare flop ``D``                     n/a       45.0
Hold at FF, old register to ``last_status[6]/SI``        23.3      20.1
Hold at FF, spare flop to ``reply_rdata[0]``             n/a       64.6
Worst setup at SS, whole block                           15.0      15.0
Worst hold at FF, whole block                            5.9       5.9
=======================================================  ========  ========

The worst setup into the spare flop comes from the core reset register
through the reset buffer net ``net2945`` (49 loads, then 50), and its worst
hold from ``u_corrector.sent_slot``. The spare path to the read data is
20 ps faster than the old one because the spares are LVT while the leakage
recovery made the register file RVT::

  297.4 ^ clkbuf_0__007285_/Y (BUFx12_ASAP7_75t_L)
  364.7 v spare_c01_sdfhx1_13/QN (SDFHx1_ASAP7_75t_L)
  423.4 v _069354_/Y (OA211x2_ASAP7_75t_R)
  519.2 ^ u_ecc_regs.reply_rdata[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
  579.2   slack (MET)

The one-gate form
-----------------

The same change can be made with the spare flop and one inverter: the flop
takes the old register's own next-state net ``_022122_`` (two loads, then
three) and holds the same bit, and the inverter after its ``QN`` drives
``_069354_/A1``. ``PATCH_FORM=tap`` selects it. It used
``spare_c01_sdfhx1_13`` and ``spare_c01_invx2_0`` on the same clock leaf,
touched no reset net, and the frozen check passed with 7 nets rerouted
instead of 9 (cells added, removed, resized and moved all 0). Slack in ps,
measured as above:

=======================================================  =========  =========
Path                                                     Two gates  One gate
=======================================================  =========  =========
Setup at SS into the spare flop ``D``                    435.1      411.2
Setup at SS, spare flop to ``reply_rdata[0]``            579.2      572.9
Hold at FF into the spare flop ``D``                     45.0       42.3
Hold at FF, spare flop to ``reply_rdata[0]``             64.6       65.5
Worst setup at SS and hold at FF, whole block            15.0, 5.9  15.0, 5.9
=======================================================  =========  =========

Equivalence
-----------

The RTL change was written as a patch to copies of ``rtl/ecc_regs.sv``
(LAST_STATUS reads ``{last_status[31:1], !last_status[0]}``) and
``rtl/puttyroot_pkg.sv`` (``BLOCK_ID`` 32'h5052_0101), and the patched
netlists were proved against it with the project's equivalence script. None
of the proofs ended:

=====================================================  ================================================  ========
Netlist against RTL                                    Verdict                                           Time
=====================================================  ================================================  ========
ECO netlist, unpatched RTL (control)                   EQUIVALENT (exit 0)                               23 s
Two-gate patch, changed RTL, old synthesis hints       INCONCLUSIVE (exit 2), no relation found          10 min
One-gate patch, changed RTL, old synthesis hints       INCONCLUSIVE (exit 2), budget used at 532 s       9 min
One-gate patch, changed RTL, hints of its synthesis    INCONCLUSIVE (exit 2), budget used at 497 s       8 min
=====================================================  ================================================  ========

Each inconclusive run ended with the same diagnosis::

  diagnosis: 6354 registers have no partner
  Verdict: INCONCLUSIVE (exit 2): ... no-proof no relation between the registers was found;
  name the reset, which may be rst_n=0

Which part of the change stops the proof (the spare flop without a
partner by name, the revision bit, or both) was not found. Until it is, a
metal change has no proof of its function, and sign-off's equiv and rtl
checks were not run on the patch.

Repeat on A0
------------

The A0 database of ``puttyroot_eco`` (the ``final.def`` of sign-off run
signoff-eco-04, sha256 8907eb21ca54ac69...) has 709 spares in 38 control and
7 datapath clusters. A copy of its ``final.odb`` was patched in the two-gate
form, with no change to the script. The same register, next-state gate,
read gate and clock leaf were found, and the patch took cluster ``c02``:

==========================================  =================  ============
Figure                                      Scratch database   A0
==========================================  =================  ============
Cluster, its tie cell from the register     c01, 7.13 um       c02, 6.80 um
Spare AND2 from the register                7.80 um            7.43 um
Spare inverter from the register            7.32 um            6.29 um
Spare flop from the register                9.23 um            8.69 um
Revision bit 0 pair apart                   0.378 um           0.162 um
Router markers left                         0                  0
cells_added, removed, resized, moved        0, 0, 0, 0         0, 0, 0, 0
nets_rerouted                               9                  10
Sign-off setup, before and after (ps)       15.928, 15.929     23.388, 23.388
Sign-off hold, before and after (ps)        5.160, 5.158       4.547, 4.547
Routing (opens, shorts, violations)         0, 0, 0            0, 0, 0
==========================================  =================  ============

The tenth rerouted net on A0 is ``_013089_``, a net of four loads that the
patch did not touch. The router moved it to make way, as it may move any
routed wire, so a patch cannot be held to its own nets alone. The spare AND2
again hung on a reset buffer net of 49 loads (``net2979``).

Slack in ps on A0, measured as above:

=======================================================  ========  ========
Path                                                     Before    After
=======================================================  ========  ========
Setup at SS into the old register ``D``                  320.3     319.6
Setup at SS into the spare flop ``D``                    n/a       333.6
Setup at SS, old register to ``reply_rdata[0]``          577.8     moved
Setup at SS, spare flop to ``reply_rdata[0]``            n/a       600.8
Hold at FF into the old register ``D``                   43.4      46.5
Hold at FF into the spare flop ``D``                     n/a       40.9
Hold at FF, old register to ``last_status[4]/SI``        24.1      20.3
Hold at FF, spare flop to ``reply_rdata[0]``             n/a       62.8
Worst setup at SS, whole block                           15.0      15.0
Worst hold at FF, whole block                            5.2       5.2
=======================================================  ========  ========

On A0, ``--only frozen,slack``, ``--only frozen,routing,antenna``,
``--only frozen,drc`` (PASS, 0 violations, 24,482 markers in 12 stock rules
not judged, again on 55 of 273 windows, 7 min 43 s), ``--only structure``
(PASS, 7 of 7 items) and ``--only slack`` on the unpatched copy ran. The
one-gate form was also patched on A0 and passed frozen with 7 nets rerouted,
exactly its own touched and new nets. Equivalence was not run on A0.

What failed on the way
----------------------

* The first patch run stopped on its own check, because the open output of
  the tie-high cell sat on an unloaded net and not on none. The script now
  accepts an unloaded net and lets the two cells trade nets.
* The first frozen run failed because ``layers`` was given the routing
  layers, as described above.
* ``clock_tree`` fails on the spare flop unless ``except`` lists it.
* ``drc`` cannot run on a DEF alone. The patched GDS has to be streamed
  first.
* ``structure`` failed on the 33 unread AXI4-Lite inputs until the scratch
  configuration listed them, as the ECO level's configuration does.
* Every equivalence proof of a patched netlist ended inconclusive.

What the trial teaches about the spare plan
-------------------------------------------

Mix. The change needed an AND2, an inverter and a flop, and cluster c01 had
two inverters, one AND2 and two flops among its 16 cells, of which three were
used. ``SDFHx1`` has only ``QN``, so a spare flop inverts, and a true output
costs an inverter. The spare tie-high cell lets a spare NAND or AND hold an
unused input at 1.

Count. One change of one bit took half of a cluster's flops and, in the
two-gate form, its only AND2. A change of a few bits in one unit will need
the next cluster too, or gates of other functions.

Reach. The spares stood 7.3 to 9.2 um from the register and 5.9 to 7.9 um
from the read gate, within the reach of 10 um, and the routes were short.
The cost lay elsewhere: repeating the next-state gate tied the spare AND2 to
``net2945``, a reset buffer net of 49 loads, and the patch rerouted that whole
net, up to M7. The one-gate form gives the same function with a short net of
three loads, two fewer rerouted nets and the same block slack, and is the
better form for a real change. Because every touched net is rerouted whole,
a patch should take its inputs from nets with few loads.

Clock. Putting the spare flop on the leaf net of the clock gate that the
replaced register uses kept the change gated as the register was, and that
gate had a single leaf within 12 um, so the choice was clear. A register on
the free clock has hundreds of leaves, and the script then takes the leaf
with the nearest pin. The leaf net's wires were rerouted whole, so the
clock wiring of the eight LAST_STATUS flops on it changed too, by 0.9 ps of
buffer delay at SS. The used spare flop is not on a scan chain, and the
frozen check needs its name under ``except`` for the clock tree.

Ties. One tie-low cell a cluster worked: the used inputs left it, the unused
ones (``SE`` and ``SI`` of the flop) stayed, and the tie net was rerouted
with its 32 remaining inputs. The spares and the tie nets are dont_touch, so
a patch must clear the flag and set it again. The revision bit nets are not
dont_touch in the layout database, only the tie cells are, and the open cell
of each pair sits on an unloaded net from synthesis. Bit 0's pair stands in
two neighbouring rows, 0.378 um apart, and its move routed at once.

What was not checked
--------------------

* The function of the patched netlist. The proof did not finish (see
  Equivalence below), no gate-level simulation was run, and the values read
  from LAST_STATUS and ID follow from the connections alone.
* Scan shift, LVS, static IR drop, power and the other sign-off checks. Only
  frozen, slack, drc, routing, antenna and structure ran on the two-gate
  patch, and only frozen on the one-gate patch.
* The DRC windows that hold the patch, as noted above.
* On A0, only the checks named in section Repeat on A0.

Commands
--------

The patch script is kept with this record as ``runs/metal-01/metal_patch.tcl``
(a layout session from the project's root, with ``PATCH_START`` the
database to patch, ``PATCH_DIR`` its output folder and ``PATCH_FORM`` copy or
tap). It is not part of the flow, and the trial changed no committed design
file. The scratch sign-off configurations were copies of the ECO level's,
with the patched DEF and GDS under ``[files]`` and the ``[frozen]`` table
quoted above; each run used ``signoff run CONFIG --only CHECKS --out DIR``
with a folder of its own. On A0 the configuration's ``except`` named
``spare_c02_sdfhx1_13``.
