signoff-01: first whole sign-off
================================

This run took the route-03 database through ``make final`` (fill, final
database, DEF, netlist and the merged GDS) and then through
``signoff run signoff/puttyroot.toml``, whole, on 8 cores. The project's own
checks ran beside it on the final netlist.

Sign-off report
---------------

The report's lines, as printed::

  PASS  placement    4 of 4 items passed, 24 s
  PASS  grid         7 of 7 items passed, 33 s
  FAIL  structure    6 of 7 items passed, 33 s
          fail unread_input: 33 unread inputs not listed under [[allow]] what = "unread_input": s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1], s_axil_wdata[10] and 28 more
  PASS  crossings    2 of 2 items passed, 79 s
  PASS  electrical   13 of 13 items passed, 160 s
  PASS  slack        36 of 36 items passed, 161 s
  PASS  corners      11 of 11 items passed, 164 s
  PASS  lvs          7 of 7 items passed, 212 s
  PASS  equiv        6 of 6 items passed, 301 s
  PASS  exceptions   3 of 3 items passed, 461 s
  PASS  clocks       16 of 16 items passed, 461 s
  PASS  constrained  19 of 19 items passed, 461 s
  PASS  sdc          21 of 21 items passed, 461 s
  PASS  macros       11 of 11 items passed, 546 s
  FAIL  routing      4 of 5 items passed, 715 s
          fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: _06620_ and inst:u_syn_ram1.u_macro at 39.918 99.384 um

Setup, hold and the electrical limits pass in both modes at SS and FF, on
extracted wires. The worst functional setup paths at SS end at
``u_axil_slave.s_axil_rdata[*]`` from ``u_ecc_regs.core_reset``, with 165 ps
to spare. Paths through the SRAMs are estimates, because their Liberty is
typical only.

Own checks
----------

=========================================  ============================================  ======
Check                                      Result                                        Status
=========================================  ============================================  ======
``make scan-shift`` on ``final.v``         all eight chains shift, 844 and 849 bits      PASS
                                           compared on chains 6 and 7
``make xcheck``                            RTL and synthesized netlist                   PASS
``make vt-mix-final``                      LVT 99.2%, SLVT 0.8%, RVT 5 cells             PASS
``make clock-report``, SS                  see below
``make clock-report``, FF                  see below
=========================================  ============================================  ======

=========================  ===========  ===========  ===========  ===========
Figure                     clk, SS      clk, FF      axil_clk SS  axil_clk FF
=========================  ===========  ===========  ===========  ===========
Registers                  6,554        6,554        71           71
Mean insertion delay       221.8 ps     126.2 ps     279.6 ps     164.4 ps
Skew                       53.2 ps      27.6 ps      2.8 ps       1.6 ps
Port registers             134          134          67           67
Farthest from the mean     23.1 ps      10.6 ps      2.2 ps       1.3 ps
=========================  ===========  ===========  ===========  ===========

The SRAM clock pins arrive at 227 to 242 ps at SS and 128 to 137 ps at FF.
Utilization on the routed database is 52.47% of the 22,427.5 um2 core,
counting cells, taps and macros.

The GDS merge and the clock report were each run once on bad input. The
merge, given only the SLVT library's GDS, stopped with "81 cells have no
layout" and exit code 1. The clock report, pointed at a database that does
not exist, stopped at ``read_db`` and make failed.

The clocks check, which holds the clock-pin slew, the built trees and the
port registers' skew, passed at every corner.

When this record was written, after about 17 minutes, the run had not yet reported
drc, power, ir, the bench runs, gate simulation, coverage or
mutants, so those results are unknown here and no verdict line was read.

Misses
------

Each miss stands in the pending list. The structure check wants an
``[[allow]]`` entry for the 33 address and data inputs that the register
file does not decode. The router's own checker left one M4 spacing marker at the syndrome
column's pins (route-01), and the routing check failed on it.

Not checked
-----------

No clock-path slew limit stands in the constraints, so the flow's own scripts
measure no slew. The mean arrivals of the two clocks differ by 57.8 ps at SS
(cts-01), which the paths between them absorb at this run.
