Puttyroot-ECC integration notes
===============================

``puttyroot`` is a flat ASAP7 hard macro of about 193 x 122 um (plan
figure, the LEF gives the real size). It decodes the frames of one flash
channel at 1,100 MHz and has six SRAM macros inside, along its north edge.
These notes give what the chip needs to place, clock, power and test it. Its
ports, registers and resets are specified in Puttyroot-ECC interface, and
its design in Puttyroot-ECC specification.

Pins
----

=========  =================================================================  =====  ============
Edge       Pins                                                               Count  Layer
=========  =================================================================  =====  ============
West       ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tuser``,       67     M4
           ``s_axis_tlast``
East       ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tuser``,       67     M4
           ``m_axis_tlast``
South      ``s_axil_*`` (AXI4-Lite, 8-bit address, 32-bit data)               98     M5
South      ``irq``, ``clk``, ``axil_clk``, ``rst_n``, ``axil_rst_n``          5      M5
South      ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``                   17     M5
North      none
=========  =================================================================  =====  ============

The LEF gives each pin's position. The stream input should come from the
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

The block was timed with a BUFx8_ASAP7_75t_R driving each clock port. Its
clock insertion delay will be given in the Liberty views, and your clock
tree should balance the block's clock pins with that delay.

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

==================================  ==========  =========  =========  ==========  =======
Ports                               Clock       Input      Output     Driver      Load
==================================  ==========  =========  =========  ==========  =======
``s_axis_*``                        clk         360 ps                BUFx4
``m_axis_*``                        clk                    450 ps                 6 fF
``s_axil_*``                        axil_clk    1,000 ps   1,000 ps   BUFx2       4 fF
``irq``                             axil_clk               1,000 ps               4 fF
``rst_n``, ``scan_en``,             clk         364 ps     364 ps     BUFx2       4 fF
``scan_in``, ``scan_out``
``axil_rst_n``                      axil_clk    727 ps                BUFx2
==================================  ==========  =========  =========  ==========  =======

The drivers are the kit's R cells (BUFx4_ASAP7_75t_R and BUFx2_ASAP7_75t_R).
In scan shift every port has 2,000 ps, 40% of the 5.0 ns period. Every port
is registered inside the block, next to its pins.

Power
-----

The supply pins are ``VDD`` and ``VSS``, on M7 straps that run north to south
across the whole block. Connect your grid to every strap. Inside the block
the static drop is held within 2% of the supply on each rail (14 mV at the
typical corner's 0.7 V), counted from the M7 pins, with each SRAM taken as
2 mW. The drop in your grid down to those pins adds to this, so your budget
for the block's supply must leave the block its 2%.

Scan
----

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``, that
hold every flip-flop of both clock domains. A lockup latch is placed where a
chain passes from one clock to the other. The SRAMs are not in the chains.
Shift with ``scan_en`` high and both clocks at 200 MHz. You must hold
``scan_en`` low in functional mode, because the block's functional timing
assumes it is 0 and every clock gate passes the clock while it is high.

Hand-off views
--------------

``make handoff`` builds the views from the final, leakage-recovered database
and writes them to ``build/puttyroot/handoff/``:

=================  ===================================================
View               Contents
=================  ===================================================
GDS                The layout, with the SRAM macros merged
LEF                The abstract, with pins, supply straps and obstructions
Liberty            One timing view for each corner, SS, TT and FF
Netlist            The final Verilog netlist, with scan
SPEF               The extracted parasitics
SDC                The constraints of the functional and shift modes
=================  ===================================================

The SRAM macros have a typical timing view only, so the timing of paths
through them in the SS and FF views is an estimate.

Open items
----------

The block is not signed off as a deliverable. Its whole sign-off run
(signoff-03 in Runs) passes, with a mean clk insertion delay at SS of 277.8 ps,
45.6 mW at the workload and a static drop of 0.58% at most. The leakage-recovery ECO,
which must bring RVT to 35% of the cells, is not written, and ``make
handoff`` does not exist yet: the views in the table above are what it will
write. The GDS and the final netlist of the last layout are in
``build/puttyroot/layout/`` after ``make signoff``.
