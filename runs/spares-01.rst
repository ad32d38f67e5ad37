spares-01: spare cells and the revision field of revision A0
============================================================

Release 1.3 (commit ef2bd64) had no spare cells and an ID register whose
value was a synthesized constant, so any change of function after tape-out
would have needed every mask again. This record gives how the spare plan of
the specification (section Spare cells) and the revision field (section
Revision field) were found, the faults that the first layouts showed in the
flow, and the A0 layout that sign-off runs signoff-10 and signoff-eco-04
judge.

What was run
------------

* The revision field in the RTL (commit f3893c6): the RTL benches, the
  sign-off command's lock, design, bench, coverage and mutants checks, the
  four-state checks of the RTL and the synthesis netlist, synthesis, and
  equivalence of the placed netlist with the RTL, in a scratch build. A
  copy of the placed netlist with bit 3 moved to its tie-high cell was
  proved unequal to the RTL on ``s_axil_rdata[3]``, and equal to an RTL with
  ``BLOCK_ID`` of 0x50520108 in 19 s once that RTL's synthesis gave the
  proof its hints (without them the proof did not finish in 11 minutes).
* Layouts from the floorplan to the final database (``make final``) in
  scratch build folders on 8 threads: sp1 with the synthesis netlist of
  release 1.3 and the first plans, sp2 and sp3 with the revision field.
  sp3 is the A0 layout: its folder was copied into the build folder of the
  sign-off runs, where ``make final`` had nothing to do.
* ``make spare-report`` and ``make hold-report`` on both levels of each
  final layout, the project's other own checks on the A0 layout, and
  ``signoff run --only structure,electrical`` on sp2.

Plan
----

The plan's reach and pitch were set from the cell count that they give,
against the 1 to 2% of the block's cells that the plan aims at:

===============================  ==================  =======  ========  =======
Plan (reach, datapath pitch)     Netlist             Control  Datapath  Spares
===============================  ==================  =======  ========  =======
20 um, 40 um                     release 1.3 (sp1)   16       5         317
10 um, 28 um                     release 1.3 (sp1)   41       13        814
10 um, 28 um                     A0 (sp2)            39       10        753
10 um, 28 um, held outline       A0                  38       8         718
as above, datapath by registers  A0 (sp3, signed)    38       7         709
===============================  ==================  =======  ========  =======

A reach of 20 um gave 0.5% of the cells, and 10 um gives 1.2%. On the held
outline one frame-sequencer register beside the syndrome RAMs lay 16.8 um
from every allowed site: the bins there hold more Chien search registers
than any other unit's, and the SRAMs' keep-out closes the rest. Such
registers may now take a cluster in those bins, which three clusters do, at
y of 69 to 73 um, above the Chien array's hot region (y 11 to 46 um in the
congestion map). The same layout put datapath cluster d04 at 71.3, 15.1 um,
inside the hot region, in a bin with no register at all: the array bins are
found from registers, and the insides of the XOR trees hold none. Datapath
clusters now stand only in bins that hold registers. In the signed layout
no spare lies in a hot tile's region.

Faults that the first layouts showed
------------------------------------

* The clock-tree stage stopped (ODB-0362) when the scan re-stitch swept
  buffers and inverters that drive nothing, the spares among them. The
  sweep now leaves dont_touch cells.
* Scan insertion removed the revision field's tie-high cells, which have no
  load, and their pairs stood about 55 um apart after placement. Synthesis
  and the layout keep the 16 cells under dont_touch, scan insertion skips
  them, and placement puts each open cell beside its partner before
  legalization and fixes both (0.16 to 0.38 um apart).
* The revision field moved the synthesized cell area by 3.3 um2, so the
  floorplan's sizing widened the core by one site (die 26,923 um2, aspect
  1.6029). The outline is now held at release 1.3's core, 203.364 x
  125.280 um, which gives 48.01% at the floorplan.
* The floorplan check and the scan-shift check counted the 83 spare flops
  as flops on no chain. Both now count spare flops apart.
* The leakage recovery stopped on the A0 layout: in its twelfth batch a
  path failed with none of the batch's swapped cells on its nets. Such a
  batch is now reverted whole (batches 12 and 13, 492 and 477 swaps), and
  the recovery ends at 53,184 RVT logic cells.
* On sp1 the tree builder built the axil_clk tree 220 ps early (it found a
  path from an input that it took as untimed for hold), the routing stage
  then put in ten delay buffers at that clock's root, and the search for
  the trim of those buffers, which tries three threshold voltages for each
  kept buffer, had not ended after 10 minutes; the run was stopped. No
  other layout showed it, but the search grows as 3 to the number of
  buffers, and it stays open.

A0 layout
---------

``make spare-report`` on the final database of ``puttyroot``::

  Total                       709    92.931        898.223
  ...
  u_frame_sequencer          987    10.0     5.0      987    10.0     5.0
  u_rs_decoder              1433    32.2    13.2      101    10.9     6.2
  spare report: PASS, 709 spares free and as fixed at placement, 1454 control registers within 15.0 um of a spare flip-flop

The report of ``puttyroot_eco`` is the same. ``make hold-report``::

  functional D                            823        318     65.19         704.14
  scan-in                                 205        145     16.72         173.55
  sram u_syn_ram0 wd_in                    11          6      0.98          10.54
  all                                    1043        472     83.24         891.92

=================================  ==========================  ================
Figure                             Release 1.3 (signoff-09)    A0 (signoff-10)
=================================  ==========================  ================
Synthesized cells                  56,498                      56,593
Placed cells, spares apart         61,756                      61,246
Spares                             none                        709
Cell area, spares apart            9,378.4 um2                 9,344.7 um2
Hold buffers                       819                         1,043
Hot tiles, peak                    62, 83.6% on M6             75, 90.4% on M7
=================================  ==========================  ================

The hold buffers rose by 224 and the hot tiles by 13 with a synthesis
netlist that differs throughout the block (the revision field's read logic
changed the mapping) and a placement that the spares perturb. The hold
buffers stay well under the limit of 2,250, and no cause was chased.
Sign-off's figures of both levels are in their records and the README.

Sign-off
--------

``signoff run signoff/puttyroot.toml --record`` on the A0 layout (commit
90cab6b, build folder of the copied sp3 layout) gave SIGNOFF PASS with 29
checks passed (signoff-10), and ``signoff run signoff/puttyroot_eco.toml
--record`` after ``make leakage-eco views`` (commit da92923), with the
leakage goal set to signoff-10's 0.859 mW and the rebuilt views committed,
gave SIGNOFF PASS with 31 (signoff-eco-04). The ECO's frozen check read 0
cells added, removed or moved, 53,228 resized and 0 nets rerouted. Two
earlier sign-off runs of the block failed only their faults check: the
first on the old outline, where the floorplan and scan checks counted the
spare flops, the second because ``scripts/spare_plan.py`` was edited while
it ran, so that make rebuilt the layout in the faults' copy over each
planted fault.

=====================================  ===============  ===============  ===============  ===============
Figure                                 signoff-09       signoff-10       signoff-eco-03   signoff-eco-04
=====================================  ===============  ===============  ===============  ===============
Verdict                                PASS (29)        PASS (29)        PASS (31)        PASS (31)
Setup at SS, both modes                +75.5 ps         +65.1 ps         +15.7 ps         +23.4 ps
Hold at FF, both modes                 +3.2 ps          +2.3 ps          +4.7 ps          +4.5 ps
Placed cells                           61,756           61,955           61,756           61,955
Cell area                              9,378.4 um2      9,437.6 um2      9,378.4 um2      9,437.6 um2
Leakage at TT                          0.859 mW         0.859 mW         0.798 mW         0.799 mW
Workload power at TT                   44.68 mW         44.56 mW         44.10 mW         44.00 mW
Static IR drop                         0.74%            0.82%            0.73%            0.81%
Wire                                   441,058 um       428,238 um       441,058 um       428,238 um
=====================================  ===============  ===============  ===============  ===============

What was not run
----------------

The placement of the spares was not judged against a metal change here;
run record metal-01 patches one. Sign-off's frozen check with base_layers
kept ran only in that trial.
