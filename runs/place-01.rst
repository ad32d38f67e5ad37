place-01: first placement of the full design
============================================

This run took the RTL of commit 2457bd1, at the default CHIEN_WIDTH of 64,
through ``make ci-flow`` from an empty build folder. It took 1 minute
40 seconds on 8 threads: synthesis, floorplan, placement, the equivalence
check, ``signoff run --early``, the floorplan check and the Vt count.

Results
-------

======================================  ===========================================
Item                                    Result
======================================  ===========================================
Synthesized cells                       40,433, of which 6,539 registers
Core                                    184.356 x 114.480 um, 48.00% at floorplan
Placed cells                            43,047 (6,805.4 um2), 49.5% utilization
Setup WNS at SS, clk                    +43.3 ps, no failing endpoint
Setup WNS at SS, axil_clk               +206.0 ps (+526.1 ps with scan_en at 0)
Hold WNS at FF, ideal clocks            -40.7 ps on axil_clk, -30.0 ps on clk
SLVT share                              2.1% synthesized, 5.9% placed
Scan chains                             7 of 818 flops and 1 of 813, lockup in chain 4
Flow checks                             pass (endpoints, SDC names, macros, supplies)
Equivalence with the RTL                EQUIVALENT (exit 0), ``scan_en`` held at 0
``signoff run --early``                 SIGNOFF PARTIAL, no failed check
Floorplan check                         PASS
======================================  ===========================================

The early run passed lock, placement (taps on all 43,047 cells), exceptions,
constrained and sdc::

  PASS  exceptions   3 of 3 items passed, 67 s
  PASS  constrained  19 of 19 items passed, 67 s
  PASS  sdc          21 of 21 items passed, 67 s
  figures: timed_endpoints=28638 exceptions=2 excepted_endpoints=0

Worst paths
-----------

The worst clk path runs from the data writer's ``write_valid`` into the
corrector's bank arbitration, 19 cells deep with no wire of note::

  u_data_writer.write_valid$_SDFF_PP0_/QN (SDFHx1)      75.4    75.4
  _42224_/Y (OR3x1, SLVT)                                46.1   121.4
  rebuffer678/Y (INVx1, SLVT), fanout 15                 53.2   174.6
  ... 15 more AO, OA, AND and OR cells ...
  u_corrector.op_state[2][1]$_SDFFE_PP0P_/D                     811.4
  slack                                                          43.3

The next ones end in the corrector's ``entry_state`` from ``rotate_from`` at
+53.5 to +55.9 ps. The Chien search, which the plan expected to set the clock,
is no longer on top once FAx1 is barred (``place-adders.rst``). In the flow's
reading ``scan_en`` is open, so the worst axil_clk paths start at ``scan_en``
and end at scan enables of the AXI4-Lite slave. With ``scan_en`` held at 0, as
sign-off reads the functional mode, the worst axil_clk path ends at
``u_axil_slave.s_axil_rdata[1]`` with +526.1 ps.

Not checked
-----------

Slack here rests on estimated wires and ideal clocks, and the shift mode was
read only by the early run, which judges no slack. Hold is left to the hold
repair of the clock tree step, which is not written yet. The two worst hold
misses are scan paths between the clocks, which carry 48 ps of hold
uncertainty:

==================================================  ==========
Hold path at FF                                     Slack (ps)
==================================================  ==========
``scan_in[4]`` to ``u_axil_slave.awaddr[6]`` (SI)   -40.7
``scan_lockup_4`` to ``core_rst_n`` (SI)            -30.0
``u_axil_slave.request`` to ``u_ecc_regs``          -10.35
==================================================  ==========

In the functional timing the lockup latch opens on the falling edge of
axil_clk, which coincides with a rising edge of clk, so its path to the
first clk flop needs hold padding there, although it shifts with half a
cycle to spare at 200 MHz. The SRAM timing rests on their typical-only
Liberty (estimates).
