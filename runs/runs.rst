Runs
====

Runs place-01 to place-09 were made from commit 2457bd1 with ``make place``,
the variants as their records describe. Runs place-10 to route-03 were made
from commit cf0723f (CHIEN_WIDTH = 80) with ``make place``, ``make cts`` and
``make route``. Runs place-11 to eco-01 were made from a fresh synthesis of
the RTL of commit 2555c61 (checkout 2d6e166), with the flow of commit
9bca0c8 and the variants that ``signoff-02.rst`` describes. place-13 and
cts-05 were made twice, with the same results. Runs place-14 to eco-02 were
made from that synthesis again, with the floorplan and power grid of commit
2a518cb. Run place-16 was made from commit 6b63bcd (the faster RS decoder at
CHIEN_WIDTH = 80) in a scratch build with the floorplan sized at 48%
utilization. Runs place-15 to eco-03 were made with ``make final`` from
commit fbbd761 (CHIEN_WIDTH = 64, deadline 1,620 cycles, the core sized by
area) on 8 cores. A first pass from commit 2232997, with a deadline
of 1,670 cycles, placed 59,933 cells and routed at +55.7 ps and was not kept.
Runs place-17 to place-20 and cts-08 to cts-10 were floorplan and clock-tree
variants of the 48% outline, laid out to detailed routing in scratch builds
on 7 threads; their records give the figures that decided them. Runs
place-21 to eco-04 were made with ``make final`` from commit 5af1801 (the
RTL of fbbd761, the core sized at 48% utilization, the clock script of
cts-10) on 8 threads. Runs place-22 to eco-05 are revision A0, made with ``make final`` from
commit 90cab6b (the RTL with the revision field, spares, the outline held at
release 1.3's core) on 8 threads; their cell counts include the 709 spares.
Run signoff-a1-01 is revision A1, the metal patch of ``make a1`` from
commit 0a4007b on the A0 database of ``puttyroot_eco`` (signoff-eco-04),
and is not a layout of its
own, so it has no row in the table below. The hold variants h0 to run 5 of ``hold-01.rst`` were made
from commits 1f5c6a1 to 9c8e585 in scratch builds on 8 threads, and their
figures are in that record, not in the table below. Runs place-23 to eco-06
are the 1,200 MHz grade, made with ``make grade`` from commit 57eae59 (the A1
RTL, synthesized at 833 ps, in A0's outline and pins) on 8 threads, with the
grade's constraints, so their slack is at 833 ps. Runs place-24 to eco-07
are the grade laid out again with revision A2's RTL, made with ``make
grade`` from commit 37df269 on 8 threads, with the routability target of
0.85 and the routing ECO's hold repair (run record grade-a2). Revision A2,
the metal patch of ``make a2`` on A1's database, is not a layout of its
own and has no row. Runs cts-15 to eco-08 are the grade's clock tree,
routing and routing ECO made again on the placement of place-24, with the
SRAM taps chosen by hold slack and the SRAM clock buffers clear of the halo
rows, by ``make grade`` from commit 98c1216 on 8 threads (run record
grade-sram-clock); they are the grade's layout.

Slack is setup at SS and hold at FF, in the functional constraints with
``scan_en`` left open as the flow reads them. It is measured on estimated
wires with ideal clocks after placement, on estimated wires with the built
tree after the tree, on global routes at global routing, and on extracted
wires after detailed routing.

========  ===========================  ================  =======  ============  ======  ========  ========  ====  =========  ============
Run       Netlist                      Stage             clk WNS  axil_clk WNS  TNS     Hold WNS  Overflow  DRC   Cell area  Placed cells
========  ===========================  ================  =======  ============  ======  ========  ========  ====  =========  ============
place-01  W = 64, flow defaults        placement         43.3     206.0         0       -40.7     none      none  6,805.4    43,047
place-02  W = 64, FAx1 allowed         placement         -6.7     215.2         -6.7    -41.0     none      none  6,265.3    38,700
place-03  W = 96, FAx1 allowed         placement         -82.4    197.8         -243.2  -40.5     none      none  7,225.6    45,883
place-04  W = 96                       placement         -24.7    175.2         -53.2   -40.3     none      none  7,876.1    50,830
place-05  W = 56                       placement         59.9     207.5         0       -40.8     none      none  6,832.6    43,503
place-06  W = 80                       placement         52.7     215.1         0       -40.9     none      none  7,555.6    48,810
place-07  W = 64, soft channels        placement         63.0     220.1         0       -40.5     none      none  6,812.1    42,677
place-08  W = 64, whole channels hard  global placement  failed   failed        failed  failed    none      none  failed     failed
place-09  W = 64, strips softened      placement         43.3     205.9         0       -40.9     none      none  6,805.4    43,047
place-10  W = 80                       placement         52.7     215.1         0       -40.9     none      none  7,555.6    48,810
cts-01    W = 80, SRAMs on leaf nets   clock tree        0.6      98.9          0       4.7       none      none  8,273.7    55,566
cts-02    W = 80, SRAM leaf buffers    clock tree        5.2      100.4         0       5.7       none      none  8,035.0    53,196
route-01  cts-01, stock adjustment     global routing    25.5     94.9          0       6.2       1,601     none  8,301.2    56,173
route-02  cts-01, 0.20 and 0.10        global routing    13.4     99.4          0       6.2       4         none  8,328.6    56,627
route-03  cts-02, 0.20 and 0.10        detailed routing  25.2     112.6         0       5.4       3         1     8,149.0    54,024
place-11  W = 80, routing aim 1.0      placement         44.0     182.6         0       -40.1     none      none  7,508.7    48,673
cts-03    place-11, no balance         clock tree        8.4      94.2          0       5.1       none      none  8,007.5    53,138
route-04  cts-03                       global routing    41.9     not kept      0       7.8       5         none  not kept   not kept
place-12  place-11, AO32 padded        placement         22.7     196.1         0       -40.6     none      none  7,504.6    48,765
cts-04    place-12, no balance         clock tree        9.0      117.0         0       5.1       none      none  7,994.0    53,000
route-05  cts-04                       global routing    35.6     82.4          0       7.9       5         none  8,121.0    53,813
place-13  W = 80, routing aim 0.9      placement         18.4     183.1         0       -39.7     none      none  7,509.8    48,687
cts-05    place-13, no balance         clock tree        14.8     129.4         0       5.1       none      none  8,036.3    53,453
route-06  cts-05, balanced             detailed routing  27.6     111.5         0       6.1       0         1     8,139.6    54,467
route-07  cts-05, balanced, trimmed    detailed routing  43.9     81.0          0       6.5       0         1     8,134.9    54,406
eco-01    route-07                     routing ECO       43.9     68.0          0       6.8       0         1     8,134.8    54,405
place-14  W = 80, SRAM gap and grid    placement         18.0     140.5         0       -21.0     none      none  7,514.8    48,743
cts-06    place-14, no balance         clock tree        7.9      110.8         0       5.2       none      none  8,016.9    53,169
route-08  cts-06, balanced, trimmed    detailed routing  34.4     126.3         0       4.8       0         0     8,111.0    54,246
eco-02    route-08                     routing ECO       34.4     110.5         0       6.1       0         0     8,110.9    54,245
place-16  W = 80, new RS decoder       placement         -6.0     211.8         -8.3    -40.7     none      none  9,689.5    65,732
place-15  W = 64, core by area         placement         30.6     176.6         0       -40.8     none      none  8,988.2    59,682
cts-07    place-15                     clock tree        10.2     110.4         0       5.6       none      none  9,505.4    64,146
route-09  cts-07                       detailed routing  46.8     109.7         0       7.6       0         0     9,628.6    65,160
eco-03    route-09                     routing ECO       46.8     95.6          0       7.6       0         0     9,628.5    65,159
place-21  W = 64, core at 48%          placement         48.1     217.2         0       -40.7     none      none  8,992.9    59,725
cts-11    place-21                     clock tree        7.9      121.8         0       5.8       none      none  9,558.6    64,275
route-10  cts-11                       detailed routing  37.3     106.4         0       4.9       0         0     9,654.3    65,216
eco-04    route-10                     routing ECO       37.3     94.2          0       4.7       0         0     9,654.2    65,215
place-22  W = 64, A0, spares           placement         15.5     215.3         0       -40.9     none      none  9,070.8    60,456
cts-12    place-22                     clock tree        31.3     123.5         0       -56.6     none      none  9,336.1    60,935
route-11  cts-12                       detailed routing  58.3     107.6         0       -8.8      0         0     9,437.7    61,956
eco-05    route-11                     routing ECO       58.3     84.8          0       2.4       0         0     9,437.6    61,955
place-23  1,200 MHz grade, A1 RTL      placement         9.4      182.2         0       -40.9     none      none  9,065.3    60,325
cts-13    place-23                     clock tree        26.7     121.2         0       -57.0     none      none  9,322.9    61,363
route-12  cts-13                       detailed routing  27.1     103.9         0       -1.8      0         0     9,452.3    62,442
eco-06    route-12                     routing ECO       30.4     87.7          0       0.4       0         0     9,452.1    62,441
place-24  1,200 MHz grade, A2 RTL      placement         -5.1     162.7         -7.4    -40.4     none      none  9,040.1    60,494
cts-14    place-24                     clock tree        25.1     94.2          0       -77.8     none      none  9,284.9    61,260
route-13  cts-14                       detailed routing  36.5     159.0         0       -2.6      0         0     9,408.6    62,207
eco-07    route-13                     routing ECO       36.5     136.0         0       5.1       0         0     9,411.8    62,250
cts-15    place-24                     clock tree        27.6     92.0          0       -77.8     none      none  9,301.3    61,505
route-14  cts-15                       detailed routing  32.0     46.1          0       -9.2      0         0     9,415.6    62,326
eco-08    route-14                     routing ECO       32.0     22.7          0       2.2       0         0     9,415.5    62,325
========  ===========================  ================  =======  ============  ======  ========  ========  ====  =========  ============

Slacks and TNS are in ps, cell area in um2. W is CHIEN_WIDTH. TNS is the
sum over both clocks. Cell area and placed cells leave out taps and macros.
Up to place-10, hold is left to the clock tree step. Overflow counts global
routing edges over the reserved capacity, and DRC the detailed router's
markers. The layout tool times extracted wires only once they are written to
a SPEF and read back, which the flow does from route-07 on. The detailed
routing figures of route-03 and route-06 are therefore on global-route
estimates. Only the gate line of route-04 was kept.

Records
-------

=====================================  ==========================================================
Record                                 Decision
=====================================  ==========================================================
``place-01.rst``                       First placement of the full design, the baseline of CI
``place-adders.rst``                   FAx1 is barred in synthesis and repair (place-02, place-03)
``place-width.rst``                    Cell counts by unit and by CHIEN_WIDTH (place-04 to place-06)
``place-channels.rst``                 Channel blockages stay hard through placement (place-07 to 09)
``checks-bad-inputs.rst``              The flow's checks and the floorplan check fail on bad input
``cts-01.rst``                         Each SRAM gets its own leaf clock buffer (cts-01, cts-02)
``route-01.rst``                       Global routing keeps less of M4 to M7 free (route-01 to 03)
``signoff-01.rst``                     First whole sign-off, on route-03, and the misses it left
``signoff-02.rst``                     Routing aim, tree balance on routed wires and the routing ECO
                                       (place-11 to eco-01), and the second whole sign-off
``signoff-03.rst``                     Gap between the syndrome RAMs, M7 and SRAM M6 straps at closer
                                       pitch (place-14 to eco-02), and the third whole sign-off
``signoff-04.rst``                     ``make signoff`` from a clean checkout: the same layout, and
                                       SIGNOFF PASS
``signoff-06.rst``                     The faster RS decoder at W = 64, the core sized by area, and
                                       SIGNOFF PASS (place-15 to eco-03)
``leakage-01.rst``                     Leakage-recovery ECO on the closed database of signoff-04
``leakage-02.rst``                     The same ECO on the closure of signoff-06, 87.7% RVT, and
                                       SIGNOFF PASS of the ECO level (signoff-eco-01)
``release-1.0.rst``                    ``make signoff`` with the release bars from a clean checkout:
                                       SIGNOFF PASS for both levels
``place-17.rst``                       The outline at 48% and where its added area goes (place-17
                                       to place-20)
``cts-08.rst``                         Clock slew at every corner and the SRAM clock buffers (cts-08
                                       to cts-10)
``signoff-08.rst``                     Closure of the 48% outline (place-21 to eco-04) and SIGNOFF
                                       PASS
``leakage-03.rst``                     Leakage recovery on that closure, and SIGNOFF PASS of the ECO
                                       level (signoff-eco-02)
``release-1.1.rst``                    ``make signoff`` with the release bars from a clean checkout of
                                       release 1.1: SIGNOFF PASS for both levels
``schedule-01.rst``                    The decode schedule measured on the RTL by ``make
                                       schedule-bench``, against the estimates and the step table
``release-1.2.rst``                    ``make signoff`` with the release bars from a clean checkout of
                                       release 1.2 with an empty build folder and the lock check:
                                       SIGNOFF PASS for both levels
``hold-01.rst``                        The hold buffers by class and cause, the SRAMs' planned skew,
                                       scan chains in tree order and one hold repair on global
                                       routes (4,507 to 819), and SIGNOFF PASS of both levels
                                       (signoff-09, signoff-eco-03)
``release-1.3.rst``                    ``make signoff`` with the release bars from a clean checkout of
                                       release 1.3 with an empty build folder and the lock check:
                                       SIGNOFF PASS for both levels
``spares-01.rst``                      Spare cells and the revision field of revision A0, the plan's
                                       reach and pitch, the flow's faults that they showed, and
                                       the A0 layout (place-22 to eco-05, signoff-10,
                                       signoff-eco-04)
``metal-01.rst``                       A trial metal-only change on the A0 database of
                                       ``puttyroot_eco``, judged by sign-off's frozen check
``release-1.4.rst``                    ``make signoff`` with the release bars from a clean checkout of
                                       release 1.4 (revision A0) with an empty build folder and the
                                       lock check: SIGNOFF PASS for both levels
``release-1.5.rst``                    ``make signoff`` with the release bars from a clean checkout of
                                       release 1.5 (revision A1) with an empty build folder and the
                                       lock check: SIGNOFF PASS for all three levels
``metal-a1.rst``                       Revision A1 in metal only on the A0 database: the proof
                                       method for a patched netlist, the patch with 35 spares, its
                                       new paths, and SIGNOFF PASS of ``puttyroot_a1`` (signoff-a1-01)
``release-1.6.rst``                    ``make signoff`` with the release bars from a clean checkout of
                                       release 1.6 with an empty build folder and the lock check:
                                       SIGNOFF PASS for all five levels, after a first run whose
                                       grade check targets split their file lists
``grade-1200.rst``                     The 1,200 MHz grade: the spare plan's fault in its first
                                       placement, closure on the first layout, the plan's path
                                       classes against A0, and SIGNOFF PASS of ``puttyroot_1200``
                                       and ``puttyroot_1200_eco`` (signoff-1200-01,
                                       signoff-1200-eco-01)
``release-1.7.rst``                    The hand-off package in the statement of work's form, with
                                       figures read from release 1.6's run, and CI
``metal-a2.rst``                       Revision A2 in metal only on the A1 database: the two faults
                                       of the register interface, the RTL change, the patch with 10
                                       spares, its new paths, and its sign-off
``grade-a2.rst``                       The 1,200 MHz grade laid out again with A2's RTL: the
                                       overflow and the routability target, the routing ECO's hold
                                       repair, and the SRAM-input hold buffers over their bound
``release-1.8.rst``                    ``make signoff`` with ``--record`` from a clean checkout of
                                       release 1.8 with an empty build folder: all six levels
``grade-sram-clock.rst``               The grade's syndrome RAMs hung higher up the clock tree, so
                                       that they are clocked ahead of their registers at FF, and
                                       none of the grade's hold buffers on an SRAM input (cts-15
                                       to eco-08)
``release-1.9.rst``                    ``make signoff`` with the release bars from a clean checkout
                                       of release 1.9 with an empty build folder and the lock
                                       check: all six levels
=====================================  ==========================================================
