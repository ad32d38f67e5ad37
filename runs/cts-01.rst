cts-01: SRAM clocks on the register tree
========================================

Both runs build the trees of ``clk`` and ``axil_clk`` on the place-10
database (CHIEN_WIDTH = 80, commit cf0723f) with ``make cts``. Clock wires are
estimated on M5, the six SRAM clock pins are taken off ``clk`` before the
tree is built, and the two trees are balanced to one mean register arrival at
SS before the constraints are read again with ``clock_tree_built`` set.

First tree
----------

cts-01 hung each SRAM clock pin straight on the nearest ungated leaf net of
the ``clk`` tree. The nearest leaf drivers stood 32 to 81 um from the pins,
since no register sits beside the macro row, and the SRAMs ended at the far
end of those wires::

  latency  142.99 min (fast)  507.22 max (slow)  u_data_bank0.u_macro/clk

That is about 220 ps after the registers' mean of 289 ps at SS. Every SRAM
input then needed far more hold than the fakerams' own 50 ps, and hold repair
put in 5,796 buffers, which made 55,566 cells and later crowded global
routing west of the centre.

Fix
---

cts-02 gives each SRAM a clock buffer of its own beside its clock pin, a copy
of the nearest ungated leaf buffer fed from that buffer's input net, so the
SRAM is clocked like a leaf of registers. Hold repair then needed 3,388
buffers.

========  ==================  =================  ============  ==========  ========  ======
Run       SRAM clock          SRAM arrival, SS   Hold buffers  Setup WNS   Hold WNS  Cells
========  ==================  =================  ============  ==========  ========  ======
cts-01    leaf net, 32-81 um  507 ps             5,796         +0.6 ps     +4.7 ps   55,566
cts-02    own leaf buffer     227-242 ps         3,388         +5.2 ps     +5.7 ps   53,196
========  ==================  =================  ============  ==========  ========  ======

The SRAM arrivals of cts-02 were measured on the routed database of route-03
by ``make clock-report``, against a register mean of 221.8 ps at SS and
126.2 ps at FF.

Tree balance
------------

The ``clk`` tree has 6,548 sinks and ``axil_clk`` 72 (its registers are
mostly behind clock gates). Three BUFx4 delay buffers at the ``axil_clk``
root brought its mean arrival from 214.5 ps to 287.4 ps, against 289.1 ps
for ``clk``, on placement estimates. Once routed and extracted the two
drifted apart again:

=======  =================  ======================  ===================
Corner   ``clk`` mean       ``axil_clk`` mean       Gap
=======  =================  ======================  ===================
SS       221.8 ps           279.6 ps                57.8 ps
FF       126.2 ps           164.4 ps                38.2 ps
=======  =================  ======================  ===================

The M5 estimate overstates the long ``clk`` tree (17,706 um of wire) more
than the short ``axil_clk`` one. All paths between the clocks still meet
setup and hold at sign-off (signoff-01), but the balance should be done on
extracted wires, or two of the three delay buffers removed by ECO.

Not checked
-----------

The clock-pin slew was built to 60 ps at SS with a clock-path limit in the
flow. The committed constraints set no clock-path limit, and sign-off judges
the clock-pin slew itself (signoff-01). Insertion and skew come from the
flow's own report, at one corner a session.
