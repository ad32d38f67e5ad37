grade-a2: the 1,200 MHz grade laid out again with revision A2's function
========================================================================

The grade takes revision A2's RTL (run record metal-a2), so its block was
synthesized and laid out again with ``make grade``, ``make grade-eco`` and
``make grade-views`` on 8 threads. Runs place-24 to eco-07 in the table of
Runs are its block. The outline, pins, grid and constraints are those of run
record grade-1200.

What failed first
-----------------

With the flow as it stood, global routing after the timing repair left one
gcell edge one track over the reserved capacity, and the routing stage
stopped::

  [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 59. Rerouting them with the nets around the congestion, in up to 3 passes.
  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  route: global overflow 1, setup WNS 20.0 ps, hold WNS 5.1 ps

The edge, at x = 51.3 um and y = 20.5 um, lies between two columns of XOR2
and AO32 cells whose nets run 20 to 40 um north and south. No macro is
near. Two placements were routed in scratch builds from the same synthesis:

========================  ========  ==============  ========  ===============  ======
Variant                   Overflow  Setup, global   Hold      Hold, routed     Cells
                                    routing (clk)
========================  ========  ==============  ========  ===============  ======
Flow as it stood          1 edge    +20.0           +5.1      not routed       62,057
Routability target 0.85   0         +28.3           +5.1      -2.6, 1 end      62,207
Density 0.58              0         +25.1           +5.1      -10.3, 49 ends   62,425
========================  ========  ==============  ========  ===============  ======

The grade now places to a routability target of 0.85 (``flow/grade_1200.tcl``).
The density variant, carried on to its final database, also put 143 hold
buffers on the SRAM inputs.

A second run of the chosen setting in the grade's own folder stopped again on
one overflowing edge. The router writes its congestion report only where
edges overflow, and the routing stage counted the report that the failed
run had left. ``flow/route.tcl`` now removes both reports before it routes;
A0's stages gave the same files again (``make tapeout-check`` passed for A0
and A1).

Hold after detailed routing
---------------------------

The routed block ended one end short at FF, on the input register of
``s_axis_tlast``, whose clock arrives 23.8 ps after the port's mean::

  summary: eco hold clk worst -2.4 ps, total -2.4 ps over 1 endpoints

The routing ECO (``flow/eco.tcl``) now repairs hold on the extracted wires
where an end is short, legalizes, and routes again every net that the repair
or the legalization touched. A layout with no end short is left as it was,
so A0's ECO, at +2.4 ps, is unchanged. On the grade::

  eco: hold -2.4 ps on extracted wires, repaired
  [INFO RSZ-0032] Inserted 44 hold buffers.
  eco: 90 nets routed again after the hold repair
  summary: eco hold clk worst 5.1 ps, total 0.0 ps over 0 endpoints

The first version did not bar cells as the other stages do, and the repair
put in HB1xp67, which the flow bars. The hold report, which counts buffers by
the repair's names and masters, then counted 900 of 944 and failed. The ECO
now bars the same cells and puts in BUFx2.

Closure
-------

==================  ===============  ==============  ===========  ======================
Stage               clk setup (ps)   axil_clk setup  Hold (ps)    Placed cells
==================  ===============  ==============  ===========  ======================
Placement           -5.1             +162.7          -40.4        60,494
Clock tree          +25.1            +94.2           -77.8        61,260
Global routing      +28.3            +127.5          +5.1         62,207
Detailed routing    +36.5            +159.0          -2.6         62,207
Routing ECO         +36.5            +136.0          +5.1         62,250
==================  ===============  ==============  ===========  ======================

The layout tool's figures are on estimated wires with ideal clocks after
placement, with the built tree after the tree, on global routes at global
routing, and on extracted wires after detailed routing. The leakage-recovery
ECO and the views' own timing read +15.0 ps of setup at SS and +5.3 ps of
hold at FF in functional mode.

Sign-off
--------

Release 1.8's run (run record release-1.8) built both grade levels from
commit 1fd937d, with the same final DEFs as the working build, and signed
them off with ``--record``::

  SIGNOFF PASS puttyroot_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS puttyroot_1200_eco: 31 passed; not applicable: antenna, levels, record

==================================  =========================  ===========================
Figure                              Block (signoff-1200-02)    ECO (signoff-1200-eco-02)
==================================  =========================  ===========================
Setup at SS / hold at FF            +50.2 / +3.4 ps            +20.2 / +5.1 ps
Outputs at SS / FF                  +140.3 / +38.5 ps          +60.8 / +48.8 ps
clk port register skew at SS        16.8 ps                    16.7 ps
Static IR drop, VDD / VSS           0.62% / 0.84%              0.62% / 0.84%
Leakage at TT                       0.863 mW                   0.802 mW
Workload power at TT                47.9 mW                    47.3 mW
Throughput, latency                 4,153 MB/s, 1,770          4,153 MB/s, 1,770
Synthesized and final cells         56,627, 62,250             56,627, 62,250
Coverage, lines and branches        97.7%, 97.0%               97.7%, 97.0%
==================================  =========================  ===========================

The previous layout read +37.5 / +0.3 ps on the block and +17.4 / +4.2 ps
after the ECO (signoff-1200-01, signoff-1200-eco-01). The leakage recovery
moved 51,474 of 59,471 logic cells to RVT (82.8% of all cells, SLVT 0.6%),
against 80.7% before. The worst clock-tree pin slew is 51.3 ps at SS,
against 57.9 ps. Every own check of both levels passed but the hold report
below.

Hold buffers on the SRAM inputs
-------------------------------

The hold report of both grade levels fails its bound on the SRAM inputs,
which revision A0's 11 sets::

  hold report: FAIL: 34 hold buffers on SRAM inputs, over 11

The block has 34 such buffers, on 24 write-data inputs of ``u_syn_ram0``
(``wd_in``), and the leakage-recovery level 30. The routing stage put in 20
of them and the routing ECO 14, which repairs every end below the 5 ps margin
once one end is short. They add 2.48 um2 and 24 nW at TT. The SRAM's model
asks 50 ps of hold, its clock arrives at FF 8 ps after the registers of
``syn_buffer_value`` that feed it, and those registers sit one inverter and
one AO32 from the pins. Most of the routing stage's buffers sit on nets that
also feed registers, and the SRAM ends keep 11.4 to 33.5 ps of slack at FF,
6 to 29 ps more than the margin. The bound stays, and the miss is listed in the open
items.
