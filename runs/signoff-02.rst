signoff-02: routing reserve, tree balance and the routing ECO
=============================================================

The block was rebuilt from synthesis of the RTL of commit 2555c61 (output
latency of 1,700 cycles) through ``make place``, ``make cts``,
``make route``, ``make eco`` and ``make final``, with the flow of commit
9bca0c8, and ``signoff run signoff/puttyroot.toml`` then ran whole on
8 cores. The project's own checks ran beside it on the final netlist.

Global routing overflow
-----------------------

The three edges of route-03 lay at x 67 to 79 um, y 41 to 44 um, in the
densest wiring of the old picture. The 500 cells there filled only 39% of
the area, but about 380 of them were AO32, XOR and XNOR cells between
``u_chien_search.base`` and ``u_chien_search.root_flags``: the Chien
array's multipliers, with six-input cells and the locator fanning out to
every slice. Five two-pin nets of 70 um, from the frame sequencer's result
multiplexers at x = 100 um to the XOR gates beside the syndrome column at
x = 30 um, crossed the same edges.

Placement now runs in routability mode and reads the router's reserve, so
that the placer swells the cells of crowded tiles. Aimed at the reserve
itself (route-04), global routing began with 2 edges over and ended with 5,
east of the centre in the same array, because repair on global routes
resized 3,584 cells and added 834 hold buffers there. One site of padding on
the AO32 cells (route-05) also ended with 5. Aimed at 90% of the reserve
(route-06, route-07), global routing ended with none, and
``route_max_overflow`` is 0 again.

Clock balance
-------------

The trees are no longer balanced on the tree step's wire estimates. During
routing, delay buffers go in at the root of the earlier tree on global
routes and are sized there. After detailed routing, each is tried in the
three threshold voltages and then taken out, on extracted wires, and the ECO
stage applies the best choice.

===============================  ==========  ===============  ====================
Wires at SS                      clk mean    axil_clk mean    Delay buffers
===============================  ==========  ===============  ====================
Global routes, unbalanced        278.7 ps    247.2 ps         none
Global routes, balanced          278.7 ps    279.3 ps         BUFx6f, BUFx3
Extracted, route-07              256.0 ps    277.3 ps         BUFx6f, BUFx3
Extracted, eco-01                256.0 ps    257.1 ps         BUFx6f in SLVT
===============================  ==========  ===============  ====================

Global routes put the long ``clk`` tree 22.7 ps later than extraction did,
which the trim took back. The means are the ones that the port budgets
count from. The clock report, which leaves out the SRAMs and clock gates,
gives 276.5 ps and 273.2 ps at SS.

The layout tool times extracted wires only once they are written to a SPEF
and read back. The slack after detailed routing in route-01 to route-03, and
the insertion delays of the clock report in signoff-01 (221.8 ps and
279.6 ps), were therefore taken on global-route estimates and on no wires.
The flow and the clock report now write the SPEF and read it for each
corner.

Router marker
-------------

The ECO stage rerouted ``_06620_`` and the marker stayed, in the same box.
The net ends on ``rd_out[0]`` of ``u_syn_ram0``, a 24 nm M4 pin 48 nm above
the bottom edge of that RAM. The two syndrome RAMs are stacked flush, so the
pin stands 48 nm from the top of ``u_syn_ram1``, whose M4 obstruction covers
the whole macro. The technology LEF's spacing table wants 72 nm next to
metal wider than 25 nm, so no route to that pin can pass. A gap of 2.16 um
between the two RAMs (eight rows, which keeps both on the M4 tracks) would
clear it, but the column of 43.2 um in Puttyroot-ECC specification,
section Floorplan, and the floorplan check's test that the column is flush
do not allow one yet.

The ECO stage was also run on copies of the route-07 database. With an empty
marker report and no trim it wrote the database with its wires unchanged.
Given two other nets as marked, it rerouted them and left only the marker
above. With no marker report, or with a marked net that does not exist, it
stopped with an error and make failed.

Sign-off report
---------------

The run took 17 minutes. The report's lines, as printed, with notes cut::

  PASS  placement    4 of 4 items passed, 28 s
  FAIL  structure    7 of 8 items passed, 39 s
          fail pending/unread_input: nothing fails under the pending row puttyroot:structure:unread_input: remove the row
          note: unread inputs that are listed: 33
  PASS  slack        36 of 36 items passed, 149 s
  PASS  equiv        6 of 6 items passed, 268 s
  PASS  clocks       16 of 16 items passed, 496 s
  PASS  bench        16 of 16 items passed, 552 s
  PASS  rtl          7 of 7 items passed, 813 s
  PASS  gatesim      24 of 24 items passed, 919 s
  OPEN  routing      4 of 5 items passed, 935 s
          fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: _06620_ and inst:u_syn_ram1.u_macro at 39.972 99.384 um
  PASS  drc          3 of 3 items passed, 937 s
  PASS  power        4 of 4 items passed, 960 s
  FAIL  ir           0 of 2 items passed, 1028 s
          fail drop/VDD: 2.6624 % (at most 2), 18.6 mV at u_syn_ram0.u_macro (48.32, 110.16)
          fail drop/VSS: 2.244 % (at most 2), 15.7 mV at u_data_bank3.u_macro (145.2, 99.744)
  PASS  mutants      2 of 2 items passed, 1034 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for puttyroot: run once with --record, and commit it
  SIGNOFF FAIL puttyroot (not signed off): 25 passed; failed: structure, ir, record; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults

The structure check failed only on the pending row that the ``[[allow]]``
entry had made stale. With the row removed, ``signoff run --only
structure,record`` passed structure (7 of 7) and listed the 33 inputs. The
clocks check, which holds the clock-pin slew, the trees and the skew at the
port registers, passed. Worst setup slack is 54.3 ps and hold 6.4 ps, over
28,982 endpoints, at 45.4 mW.

Misses
------

The drop in the standard cells is at most 5.3 mV (0.76%) on VDD and
8.3 mV (1.19%) on VSS. All of the failing drop is at the SRAM supply pins:
on VDD 18.6 mV at both syndrome RAMs, on VSS 15.7 mV at bank 3 and 14.1 mV
at the first syndrome RAM. There each SRAM's 2 mW enters its M4 bars and
reaches the core grid only through the SRAM grid's M5 straps. The power grid
has not been changed for it. The record item wants the run's figures in
``runs/signoff.csv``, which is to be written with ``--record`` once a layout
passes. The M4 marker is described above.

============================  ===========================  ==============================
Item                          signoff-01 (route-03)        signoff-02 (eco-01)
============================  ===========================  ==============================
Unread inputs                 33 without an entry          33 listed, structure passes
Router markers                1                            1, the same pin
Global routing overflow       3 edges, let through         0
Mean arrivals at SS           not measured on wires        clk 256.0 ps, axil_clk 257.1 ps
Setup and hold slack          pass                         pass, 54.3 ps and 6.4 ps
Bench on the final netlist    failed, older RTL            pass
Static IR drop                not reached                  2.66% VDD, 2.24% VSS
drc, gatesim, rtl             not reported                 pass
Placed cells, cell area       54,024, 8,149.0 um2          54,405, 8,134.8 um2
============================  ===========================  ==============================

Own checks
----------

=========================================  ============================================  ======
Check                                      Result                                        Status
=========================================  ============================================  ======
``make scan-shift`` on ``final.v``         8 chains of 823 to 828 flops shift, chain 5   PASS
                                           through ``scan_lockup_5``
``make xcheck``                            RTL and synthesized netlist                   PASS
``make vt-mix-final``                      LVT 98.8%, SLVT 1.2%, RVT 5 cells             PASS
``make clock-report``, SS                  clk 276.5 ps mean, 87.9 ps skew, port         run
                                           registers within 11.2 ps of it
``make clock-report``, FF                  clk 157.7 ps mean, 49.0 ps skew, axil_clk     run
                                           163.2 ps
=========================================  ============================================  ======

The SRAM clock pins arrive at 310 to 342 ps at SS, 33 to 65 ps after the
``clk`` registers' mean. Utilization on the routed database is 52.36% of
the 22,446.8 um2 core.

Not checked
-----------

The RVT floor of 35% is not met, since the leakage-recovery ECO is not
written. ``make xcheck`` ran on the RTL and the synthesized netlist, not on
the routed one. The drc check ran its deck on 52 of the die's 260 windows.
