Puttyroot-ECC integration notes
===============================

``puttyroot`` is a flat ASAP7 hard macro of 207.684 x 129.600 um, as its LEF
abstract gives it (``views/puttyroot.lef``), with 256 pins. It decodes the
frames of one flash channel at 1,100 MHz and has six SRAM macros inside,
along its north edge. A speed grade for 1,200 MHz has the same abstract and
takes the same place in the chip (section The 1,200 MHz grade). The figures
below come from the leakage-recovered database, the block's hand-off level,
of revision A0 unless the grade is named. These notes give what the chip needs to place, clock, power and test it. Its
ports, registers and resets are specified in Puttyroot-ECC interface, and
its design in Puttyroot-ECC specification.

Pins
----

=========  =================================================================  =====  =====  ==================
Edge       Pins                                                               Count  Layer  Position (um)
=========  =================================================================  =====  =====  ==================
West       ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tuser``,       67     M4     y = 41.3 to 52.7
           ``s_axis_tlast``
East       ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tuser``,       67     M4     y = 67.1 to 86.0
           ``m_axis_tlast``
South      ``s_axil_*`` (AXI4-Lite, 8-bit address, 32-bit data), ``irq``,     103    M5     x = 108.2 to 133.5
           ``clk``, ``axil_clk``, ``rst_n``, ``axil_rst_n``                                 for the used pins
South      ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``                   17     M5     x = 18.0 to 182.5
North      none
Straps     ``VDD``, ``VSS``                                                   2      M7     north to south,
                                                                                            every 10.8 um
=========  =================================================================  =====  =====  ==================

The AXI4-Lite address bits 1:0 and write data bits 31:3 are not read, and
their pins stand in the free places of the south edge, from x = 0.7 to 206.9.
The LEF gives each pin's exact position. The stream input should come from the
channel sequencer on the west side, and the stream output goes to the host
buffer on the east side. Neither stream has backpressure, so the source must
send a frame's 592 beats on consecutive cycles and the sink must take every
output beat. The 513 output beats of a frame start 1,770 clk cycles after its
first input beat (Puttyroot-ECC interface, section Output stream).

The block routes signals on M1 to M7 and puts its supply straps on M7, so
the chip can route over it on M8 and M9 only.

Clocks
------

==========  ==================  =============================================================
Port        Frequency           Requirement
==========  ==================  =============================================================
clk         1,100 MHz (909 ps)  From the chip's clock generator
axil_clk    550 MHz (1,818 ps)  clk divided by two in the same clock generator, with rising
                                edges aligned to clk
==========  ==================  =============================================================

The block has no synchronizer between the two clocks, and every path between
them is timed as a single-cycle path of 909 ps. You must therefore keep the
skew between the ``clk`` and ``axil_clk`` ports within 40 ps at the block
boundary, in both directions and at every corner. The block's constraints
include that 40 ps in the uncertainty of every path between the clocks. In
scan shift both clocks run at 200 MHz, and the same bound applies.

The block was timed with a BUFx8_ASAP7_75t_R driving each clock port. The
Liberty views give the clock insertion delay from each clock pin to the
block's registers, written without that driver (``views/puttyroot_ss.lib``,
``_tt.lib`` and ``_ff.lib``). Balance your clock tree to the mean of each
range. The figures are at the smallest input slew:

======  ====================  =======================
Corner  clk (ps)              axil_clk (ps)
======  ====================  =======================
SS      221.4 to 279.2        244.1 to 272.7
TT      163.9 to 201.7        182.1 to 201.7
FF      131.1 to 164.1        147.0 to 160.0
======  ====================  =======================

The block's timing covers the difference between its two trees. The 40 ps
bound above applies at the clock ports, so your tree must deliver the two
port edges within 40 ps of each other.

Resets
------

``rst_n`` resets the core and is sampled on ``clk``. ``axil_rst_n`` resets
the AXI4-Lite slave and is sampled on ``axil_clk``. Both are active low and
synchronous, so you must drive each from a register on its own clock, within
the input budget below. The minimum lengths are 4 clk cycles for ``rst_n``
alone or for both together, and 2 axil_clk cycles for ``axil_rst_n`` alone.
What each reset does is given in Puttyroot-ECC interface, section Resets.

Port budgets
------------

The block's constraints hold these budgets at SS and FF. Each counts from
the mean arrival of the port's clock at the block's registers, so the block's
insertion delay does not consume it. The minimum delay of every port is 0.

==================================================  ==========  =========  =========  ==========  =======
Ports                                               Clock       Input      Output     Driver      Load
==================================================  ==========  =========  =========  ==========  =======
``s_axis_*``                                        clk         360 ps                BUFx4
``m_axis_*``                                        clk                    450 ps                 6 fF
``s_axil_*``                                        axil_clk    1,000 ps   1,000 ps   BUFx2       4 fF
``irq``                                             axil_clk               1,000 ps               4 fF
``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``   clk         364 ps     364 ps     BUFx2       4 fF
``axil_rst_n``                                      axil_clk    727 ps                BUFx2
==================================================  ==========  =========  =========  ==========  =======

The drivers are the kit's R cells (BUFx4_ASAP7_75t_R and BUFx2_ASAP7_75t_R).
In scan shift every port has 2,000 ps, 40% of the 5.0 ns period. Every port
is registered inside the block, next to its pins, except three inputs.
``s_axil_bready`` and ``s_axil_rready`` reach the slave's state and valid
registers through logic, so that a handshake ends the response in its own
cycle, and ``scan_en`` drives the scan enables directly.

Power
-----

The supply pins are ``VDD`` and ``VSS``, on M7 straps that run north to south
across the whole block. Connect your grid to every strap.

=============================================  ====================  ====================
Figure                                         A0, A1 and A2         1,200 MHz grade
=============================================  ====================  ====================
Power at the workload, TT, 0.7 V               44.0 mW               47.3 mW
Leakage at TT, before and after the recovery   0.859 and 0.799 mW    0.864 and 0.803 mW
Of it, the SRAMs' Liberty leakage              0.773 mW              0.773 mW
Static IR drop inside the block, worst rail    5.7 mV, 0.81%         4.3 mV, 0.62%
=============================================  ====================  ====================

The figures of A0 and A1 come from runs signoff-10, signoff-eco-04 and
signoff-a1-01, A2's from signoff-a2-01 (44.0 mW, 0.799 mW, 0.81%), and those
of the grade from signoff-1200-04 and signoff-1200-eco-04, each on its
leakage-recovered level.

The workload is the bench run ``test=workload``: the worst correctable
frames back to back, one every 1,184 cycles. The drop is counted from the M7
pins with ideal supplies there. The block's share of the 2% (14 mV) that the
specification allows a rail is fixed at 1.0% (7 mV), and your grid down to
those pins has the other 1.0% (7 mV). Every level of the block stays within
its share: revision A0 reads 0.81% (signoff-eco-04), A1 and A2 0.81%
(signoff-a1-01, signoff-a2-01) and the 1,200 MHz grade 0.62%
(signoff-1200-eco-04). The
SRAMs have a typical Liberty view only, so their power and the IR drop that
it causes are estimates.

Scan
----

Every flip-flop of both clock domains is on one of eight scan chains, from
``scan_in[i]`` to ``scan_out[i]``, of 856 to 862 flip-flops each. Where the
chain that starts with the axil_clk flip-flops passes to the clk flip-flops,
a lockup latch clocked by axil_clk holds the last bit for half a cycle. The
SRAMs are not on the chains. Shift with ``scan_en`` high and both clocks at
200 MHz (5.0 ns), with the same 40 ps bound between the clock ports. A chain
loads in 862 cycles, 4.3 us. ASAP7's scan flip-flops have only an inverted
output, so a chain inverts. You must hold ``scan_en`` low in functional mode,
because the block's functional timing assumes it is 0 and every clock gate
passes the clock while it is high.

Revisions and spares
--------------------

Revision A0 is the tape-out base. Later revisions of the macro change the
metal layers only: the outline, pins, cells and their places stay those of
A0, so the chip's floorplan and the base layers need no change, and the
LEF abstract changes only in its routing obstructions. Software tells the
revisions apart by ID bits 7:0 (0x00 for A0, 0x01 for A1, 0x02 for A2,
Puttyroot-ECC interface, section Registers). The macro holds 709 spare cells
for such changes; those that a revision does not use are not connected and
draw only leakage (0.90 uW at TT for all 709). The database of each revision is
identified by the checksums in ``tapeout/A0.sha256``, ``tapeout/A1.sha256``
and ``tapeout/A2.sha256``.

Revision A1 adds one interrupt cause, recovered (IRQ_STATUS and IRQ_ENABLE
bit 3), for a frame that could be corrected only with the outer code. The
chip's firmware should read ID once after reset, enable recovered only where
bits 7:0 are 0x01 or more, and rewrite a page that raises it. On A0 the bit
reads 0 and ignores writes, so the same firmware serves both revisions. A1
changes no port, pin, budget or outline of the macro. Its views are written
from the A1 database into ``views/a1/`` (section Hand-off views). The LEF
abstract equals A0's, because it blocks M1 to M7 whole. In the Liberty
views ``s_axil_wdata[3]`` gains its setup and hold arcs to ``axil_clk`` and
the input capacitance of its new buffer (about 7 fF).

Revision A2, a metal revision on A1, has A1's function with two changes at
the register interface. A read of a counter returns the count and restarts
the counter, and the AXI4-Lite slave performs an access only if it
transferred at the port. Firmware should read each counter once to take its
count and restart it. Where ID bits 7:0 are below 0x02, a read leaves the
counter as it is, so firmware must clear it by a write after the read. A2
changes no port of the macro. ``make a2-views`` writes its views from the A2
database into ``views/a2/`` (section Hand-off views), and its LEF equals
A0's.

The 1,200 MHz grade
-------------------

The grade is revision A2's function in a layout of its own, closed at
1,200 MHz. It carries 4,153 MB/s a channel at the same frame period of
1,184 cycles and the same latency of 1,770 cycles. Its abstract equals A0's
(``views/1200/puttyroot.lef`` and ``views/puttyroot.lef`` are the same
file), with the same outline, every pin at the same position, layer and
order, and the same M7 straps, so it drops into A0's place in the chip with
no change to the floorplan or the routing to it. Only its timing views and
its inside differ.

==========  ====================  ============================================================
Port        Frequency             Requirement
==========  ====================  ============================================================
clk         1,200 MHz (833 ps)    From the chip's clock generator
axil_clk    600 MHz (1,666 ps)    clk divided by two, with rising edges aligned to clk
==========  ====================  ============================================================

The 40 ps bound between the clock ports, the port budgets outside the block
(360 ps in on ``s_axis``, 450 ps out on ``m_axis``, 1,000 ps each way on
AXI4-Lite and ``irq``), the drivers and loads are those of section Port
budgets. Resets and scan ports have 40% of their clock's period, 333 ps on
clk and 666 ps on axil_clk, and 2,000 ps in scan shift. The reset lengths
in cycles are A0's. The grade's clock insertion delays, as the clock report
reads them on the leakage-recovered level with the BUFx8 driver of the
constraints on each port, are (the earliest is the clock pin of the lower
syndrome RAM, which the grade clocks ahead of its registers):

======  ====================  =======================
Corner  clk (ps)              axil_clk (ps)
======  ====================  =======================
SS      218.2 to 320.2        292.3 to 293.6
TT      160.1 to 234.0        215.4 to 216.4
FF      127.3 to 185.3        170.7 to 171.9
======  ====================  =======================

Balance your tree to the grade's Liberty views (``views/1200/``), which give
the same delays without the port driver. The grade's power and IR drop are
in section Power. It reads ID 0x50520102, as A2 does, so the chip must
record which grade it holds. ``make grade-views`` writes all of its views
into ``build/puttyroot_1200_eco/views/``.

What the chip must do
---------------------

- Place the block with its stream input facing the channel sequencer on the
  west and its output facing the host buffer on the east, and route over it
  on M8 and M9 only.
- Deliver ``clk`` and ``axil_clk`` from one clock generator, ``axil_clk``
  divided by two with rising edges aligned, within 40 ps of each other at
  the ports, and balance your tree to the insertion delays above.
- Drive each reset from a register on its own clock, for at least 4 clk
  cycles (``rst_n``, or both) or 2 axil_clk cycles (``axil_rst_n`` alone).
- Meet the port budgets above, send each frame's 592 beats back to back, at
  least 1,184 cycles apart, and take every output beat.
- Hold ``scan_en`` low in functional mode.
- Feed ``VDD`` and ``VSS`` on every M7 strap, within 1.0% of drop to them.

Open items for the chip
-----------------------

These items of the block's open list (``doc/open_items.rst``) need action
or care at the chip level.

- The grade cannot be told from revision A2 by software, since both read
  ID 0x50520102, and the grade's Liberty views name the same cell,
  ``puttyroot``, as A0's and A1's. Record which grade each channel's macro
  is, and read one set of views for it: ``views/``, ``views/a1/`` or
  ``views/a2/`` at 1,100 MHz, ``views/1200/`` at 1,200 MHz.
- The block's share of the static IR-drop limit is fixed at 1.0% of the 2%
  a rail (7 mV), so your grid down to the M7 straps must stay within the
  other 1.0% (section Power).
- The SRAMs have a typical timing view only, so the block's timing of
  paths through them at SS and FF, and their power and leakage, are
  estimates. Every port that leads to or from an SRAM is registered, so no
  chip path runs through one, but your power budget should allow for the
  estimate.

Hand-off views
--------------

``make views`` builds the views of revision A0 from the leakage-recovered
database and writes them to ``build/puttyroot_eco/views/``,
``make a1-views`` and ``make a2-views`` those of revisions A1 and A2 from
their patched databases into ``build/puttyroot_a1/views/`` and
``build/puttyroot_a2/views/``, and ``make grade-views`` those of the
1,200 MHz grade from its leakage-recovered database into
``build/puttyroot_1200_eco/views/``. The LEF and the three Liberty files are
also committed, under ``views/`` for A0, ``views/a1/`` for A1,
``views/a2/`` for A2 and ``views/1200/`` for the grade, and the sign-off of each level checks that
they equal the ones just built. The grade's sign-off also checks that its
LEF equals A0's.

==============================================  ===========================================================
View                                            Contents
==============================================  ===========================================================
``puttyroot.gds``                               The layout, with the standard cells merged; the SRAMs have
                                                no layout in the kit and stay black boxes
``puttyroot.lef``                               The abstract: 207.684 x 129.600 um, 254 signal pins on M4
                                                and M5, the M7 supply straps, and M1 to M7 blocked
``puttyroot_ss.lib``, ``_tt.lib``, ``_ff.lib``  Timing models at SS, TT and FF, each written in a session
                                                of its own from constraints without a driving cell on the
                                                clock ports. They include the block's 5% derates (10% on
                                                the SRAMs), so do not derate them again
``puttyroot.v``                                 The final netlist, with scan
``puttyroot_*.spef``                            Extracted parasitics at each corner, from the kit's one set
                                                of extraction rules
``puttyroot_func.sdc``, ``_shift.sdc``          The constraints of each mode with every value resolved,
                                                reading no other file
==============================================  ===========================================================

The SRAM macros have a typical timing view only, so the timing of paths
through them in the SS and FF views, their power and their leakage are
estimates. The abstract blocks M4, M5 and M7 over the pin shapes, and access
to the pins from a top level has not been tried.
