xcheck: control outputs after reset
===================================

Puttyroot-ECC has no asynchronous reset, so every register starts unknown
until a synchronous reset reaches it. ``make xcheck`` starts the block from
that state in a four-state simulation, holds ``rst_n`` low for 4 clk cycles
and ``axil_rst_n`` low for 2 axil_clk cycles from the same edge, the minimum
lengths of Puttyroot-ECC interface, section Resets, and keeps every other
input at 0 (``scan_en`` included). clk runs at 0.909 ns and axil_clk at
half that rate with aligned rising edges. The bench (``tb/xcheck_tb.sv``)
then checks the nine control outputs at every clk falling edge for 400
cycles: ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``,
``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
``s_axil_arready``, ``s_axil_rvalid`` and ``irq``. Netlists run on the kit's
cell models with their timing blocks off. The kit models RVT cells only, so
a run-time copy repeats each model under its LVT and SLVT names.

Results
-------

The RTL is that of commit cbfad6a. The netlists are the ones in the build
folder at that commit, ``synth/synth.v`` and the placed ``layout/place.v``
(43,047 cells and six macros, with stitched chains).

========================================  ====================  ===========================  ======
Design                                    Control outputs       After release                Result
                                          after clk edge 1
========================================  ====================  ===========================  ======
RTL                                       all unknown           known in 400 of 400 cycles   PASS
Synthesized netlist                       all unknown           known in 400 of 400 cycles   PASS
Placed netlist (``make xcheck-placed``)   all unknown           known in 400 of 400 cycles   PASS
RTL with the ``s_axil_bvalid`` reset      all unknown           ``s_axil_bvalid`` unknown    FAIL
removed                                                         in 400 of 400 cycles
========================================  ====================  ===========================  ======

``m_axis_tdata`` was unknown in all 400 cycles of every run, with
``m_axis_tvalid`` low. It is read from the data banks, whose contents start
unknown, and a data output is allowed to be unknown while its valid is low.
``s_axil_bresp``, ``s_axil_rresp`` and ``s_axil_rdata`` are reset with the
slave and were known throughout.

Failing input
-------------

To see the check fail, a scratch copy of the RTL had the line that clears
``s_axil_bvalid`` taken out of the reset branch of ``axil_slave``. The
register then keeps its unknown start, because the idle state never
assigns it::

  xcheck: resets released at 3.636 ns, control outputs 000x00000
  xcheck: s_axil_bvalid is x at cycle 0 after reset
  xcheck: s_axil_bvalid unknown in 400 of 400 cycles, first at cycle 0
  XCHECK FAIL
  xcheck: FAIL (simulator exit 1)

Not checked
-----------

The routed netlist does not exist yet, and the check must be repeated on
it. Each reset alone, resets in mid-traffic and unknown values on the
inputs are not run here (the testbench's reset runs cover the first two in
two states). ``scan_out`` is not a control output and is not checked.
The netlists run without delays.
