hold-01: hold buffers recovered at their causes
===============================================

Release 1.2 (commit 26f91f1) signed off with 4,507 hold buffers in the final
netlist of ``puttyroot``, 7% of its 65,215 cells. This record reads where
they sit and why, fixes each cause in the layout flow, and gives the figures
before and after. The RTL is the frozen one of fbbd761 and the synthesis
netlist is unchanged (56,498 cells, byte for byte the same file); only the
layout scripts changed.

What was run
------------

* ``make hold-report`` (``flow/hold_report.tcl`` in six layout sessions, a
  mode and corner each, and ``scripts/hold_report.py``) on the final
  databases of both levels of the release-1.2 run (release-1.2), the
  baseline, and on those of the sign-off run signoff-09 and signoff-eco-03
  below, the result.
* Hold paths at FF read with ``report_checks -path_delay min -format
  full_clock_expanded`` on the release-1.2 database, each corner in a
  session of its own on its extracted wires, as the hold report's
  ``hold_paths_*.rpt`` files give them.
* A scratch reading of need: the same database with every hold buffer taken
  out, timed on placement estimates at FF in the functional mode and at SS,
  to see what the layout without them misses.
* Flow variants from the floorplan of commit 1f5c6a1 to detailed routing
  (``make route``, and ``make final`` for the last ones) in scratch build
  folders on 8 threads, judged at global routing and on the extracted wires
  of the routing and ECO stages. The synthesis netlist was shared.
* ``make signoff SIGNOFF_FLAGS=--record`` from commit 7879746 (the flow of
  9c8e585) in a build folder that began empty, on 8 threads: runs
  signoff-09 (``puttyroot``) and signoff-eco-03 (``puttyroot_eco``). The
  ECO level failed only its comparison of the committed timing views with
  the rebuilt ones, as it must when the layout moves; the rebuilt views
  were committed and its sign-off run again with ``--record``.

How a hold buffer is told
-------------------------

Hold repair names each buffer that it inserts ``hold<number>``, and no other
step uses that name, so the report counts buffer cells with such names. The
count must equal the sum of the repair's own messages (RSZ-0032) in the
stage logs, or the report fails. For each buffer it follows the output,
through further hold buffers and logic, to the endpoints that it delays, and
takes the endpoint with the least hold slack in each mode and corner; the
buffer is counted under the mode and corner where that slack is least, and
under that endpoint's class. Leakage is the typical corner's, from the
functional mode's power report of each buffer. The report was seen to fail
once on a bad input (see ``checks-bad-inputs.rst``).

Baseline: release 1.2
---------------------

``make hold-report`` on the release-1.2 database of ``puttyroot``::

  Counted: 4507. Put in by hold repair in the stage logs (3 RSZ-0032 messages): 4507.

  By the class of the endpoint that binds:
    Class                               Buffers  Endpoints  Area um2  Leakage TT nW
    scan-in                                1472       1232    116.12        1203.32
    sram                                   2068        362    165.66        2164.42
    functional D                            964        490     82.84         978.12
    clock gate                                2          2      0.17           1.84
    other                                     1          1      0.10           1.17
    all                                    4507       2087    364.89        4348.88

  By the mode and corner with the least slack at the buffer's endpoints:
    Class                func SS     func TT     func FF    shift SS    shift TT    shift FF     untimed
    scan-in                    0           0        1472           0           0           0           0
    sram                       0           0        2068           0           0           0           0
    functional D               0           0         961           0           0           3           0
    clock gate                 0           0           0           0           0           0           2
    other                      0           0           0           0           0           0           1

  By cell: BUFx2_ASAP7_75t_L 3261, BUFx4_ASAP7_75t_L 1246

The SRAM buffers sat on the write data (1,846), address (205) and enables
(17) of all six macros. The three untimed buffers lie on the ``scan_en``
tree, which the layout flow times from its port and both sign-off modes
hold constant. On the ECO level the counts are the same (4,507, of which
2,069 on SRAM inputs; the leakage recovery moved none) and the buffers'
leakage at TT is 737 nW, since most are RVT there.

The repair put them in at three places: 332 during setup repair after the
tree, 3,235 by hold repair after the tree on placement wires, and 940 by
hold repair on global routes, when only one endpoint was short of the
5 ps margin.

Each cause, read
----------------

**Surplus.** On the final layout most of the buffered endpoints had far
more hold slack than the margin: at FF the SRAM endpoints kept 30 to 100 ps,
the scan-in endpoints 15 to 30 ps and the functional D endpoints 20 to
30 ps. With every hold buffer taken out, the same layout missed the margin
at 1,144 endpoints (388 SRAM inputs, 486 scan-in pins, 270 D pins), by
about 2,100 buffers' worth of delay in all. Two things set the rest. Hold
was repaired on placement wires before the routing stage balanced the two
trees, and what it added there stayed. And the repair by default also keeps
slack in hand at endpoints that already meet the margin: on global routes
it put in 940 buffers with one endpoint short of it.

**SRAM inputs.** A typical path, ``u_frame_sequencer.syn_buffer_row[1]`` to
``u_syn_ram1.u_macro/addr_in[1]`` at FF::

   143.7 ^ u_frame_sequencer.syn_buffer_row[1]$_DFFE_PP_/CLK
    31.1  174.8 ^ .../QN
    ... seven hold buffers, 69.9 ps ...
   283.4 v u_syn_ram1.u_macro/addr_in[1]       data arrival
   172.8 ^ u_syn_ram1.u_macro/clk              capture clock
     8.0   clock uncertainty, -5.9 CRPR, 50.0 library hold time
   224.9   data required,  58.5 ps slack

The SRAM's 50 ps hold at every corner is met only if data reaches the pin
50 ps after the SRAM's clock. The SRAM was clocked 29 ps after the register
that launches into it, since its buffer was fed beside the nearest leaf
buffer, and the registers that drive SRAM inputs sit behind clock gates of
their own. The requirement is thus 50 ps of hold plus 29 ps of late clock
plus the 8 ps of uncertainty, against 31 ps of clock to output and a few
gates. The read paths had 434 to 542 ps of setup slack at SS, and the write
and address pins 44 to 81 ps at their worst (syn RAM address), so there was
room to clock the SRAMs earlier.

**Scan-in.** A typical shift step, ``u_row_syndrome.s2_done[0][5]`` to
``u_bm_solver.ctx[10]/SI`` at FF::

   139.4 ^ launch clock (behind u_syndrome_gate and clockgate$_724)
    35.6  174.9 v .../QN
    19.7  194.7 v hold7689 (BUFx4)
   165.4 ^ capture clock (behind u_solver_gate and clockgate$_499)
     8.0   clock uncertainty, -5.9 CRPR, 4.0 library hold time
   171.6   data required,  23.1 ps slack

A shift path has no logic. On one leaf net it meets hold by about 20 ps. The
chains were stitched at placement in snake bands of location, before the
tree existed, so neighbours in a chain hung on the trees of different units
and clock gates; here the capture clock came 26 ps after the launch, the
step was 1.7 ps short of the margin, and one BUFx4 gave it 20 ps. In the
placement of release 1.2, 198 to 258 shift steps (by run) captured on a
clock over 5 ps later than they launched on.

**Functional D.** Read by startpoint, with the buffers taken out:

* The stream input registers (``u_stream_receiver.port_data``, 64
  endpoints) miss by about 22 ps: ``s_axis_*`` has a minimum input delay of
  0 from the mean register arrival, the port passes one input buffer
  (10 ps), and the registers are clocked about 22 ps after the mean,
  within the 30 ps that the port registers may stand from it. ::

     143.4   mean arrival (reference register), input delay 0
    154.1 v input4488/Y                          data at the D pin, no buffers
    165.4 ^ u_stream_receiver.port_data[9]/CLK   capture clock
      8.0   clock uncertainty, 6.1 library hold time

* Between the clocks (38 endpoints ``u_ecc_regs`` to ``u_axil_slave``, 16
  the other way): the constraints add 40 ps of port skew to the 8 ps of
  hold uncertainty, and the ``u_ecc_regs.reply_rdata`` registers are
  clocked about 40 ps before the ``axil_clk`` registers that take them.
* The AXI4-Lite inputs into ``u_axil_slave`` (19), for the same reason as
  the stream inputs.
* Inter-unit paths on one clock (``u_row_syndrome`` to
  ``u_frame_sequencer``, ``u_frame_sequencer`` to ``u_corrector`` and
  others, about 130 endpoints), each 0 to 8 ps short, where the launch and
  capture registers hang behind different clock gates.

What changed
------------

The fixes are in ``flow/cts.tcl``, ``flow/scan_restitch.tcl``,
``flow/route.tcl`` and ``flow/config.tcl`` (commit 9c8e585).

1. **Hold is repaired once, on global routes, for the ends that miss.** The
   hold repair after the tree is gone; setup repair there still keeps the
   hold it finds. The repair on global routes, after the two trees are
   balanced, pads only the endpoints that miss the 5 ps margin
   (``-hold_missed_only``).
2. **The SRAMs are clocked ahead of their registers.** Each SRAM is fed from
   the input net of the nearest buffer three levels above an ungated leaf
   buffer, through two buffers of its own (a BUFx4 near the tree and a
   BUFx12 nearer the pin, spaced evenly). One BUFx12 fed there broke the
   clock slew limit by 0.7 ps at SS at the end of the shared input wire,
   and one placed nearer the tree broke it at the SRAM pin (71.7 ps); fed
   two levels up with one buffer it passed by 0.8 ps, with 1,107 hold
   buffers in all and 0.1 ps of hold missed at the ECO stage (run 4).
3. **The scan chains are put in tree order after the tree.** Each chain
   keeps its flops, ports, length and first and last flop. Its core-clock
   flops are regrouped by leaf net; from one leaf net the chain goes on to
   the nearest leaf net, priced 20 um for each ps that its clock arrives
   more than 5 ps after the current one at FF. Buffers and inverter pairs
   that repair had put on the old scan nets and that now drive nothing are
   taken out (28).

Each was judged at global routing and on extracted wires:

===========  ===============================================  ============  ===========  ==========  ===========
Variant      Flow                                             Hold buffers  Setup (GR)   Hold (GR)   Hold (route)
===========  ===============================================  ============  ===========  ==========  ===========
h0           release 1.2 rebuilt                              4,507         33.5         8.2         4.9
a1           repair pads only ends that miss, both stages     3,197         61.6         5.1         2.0
a2           hold repaired on global routes only              2,601         21.6         5.1         -3.3
c2           a2 and SRAMs fed 2 levels up, one buffer         1,358         62.7         5.0         -5.1
c3           a2 and SRAMs fed 3 levels up, one buffer         1,316         50.6         5.1         1.6
b3           c3 and scan chains in tree order                 826           25.6         5.1         -6.6
run 3        b3, nearest tap 3 levels up, one buffer          906           44.2         5.1         3.1 (ECO)
run 4        run 3 fed 2 levels up                            1,107         47.2         5.1         -0.1 (ECO)
run 5        run 3 with two SRAM buffers (the release flow)   819           46.1         5.2         2.7 (ECO)
===========  ===============================================  ============  ===========  ==========  ===========

Slack in ps, setup at SS and hold at FF in the flow's two-corner session;
GR is global routing, route the extracted wires before the clock trim, ECO
after it. The negative hold figures on extracted wires before the trim were on
``axil_clk`` endpoints; the trim of the ECO stage moves that tree, and b3
gave +1.8 ps (``clk``) and +3.6 ps (``axil_clk``) after it. a2 and c2 were
not taken further. Run 3 failed the clock slew limit (60.7 ps at SS) and
run 5 passed it (52.5 ps).

A fourth change was tried and not kept: the leaf buffers whose registers all
take an input port through buffers alone (five leaf nets of the stream
input registers) fed one level up, to clock them about 22 ps earlier. The
hold buffers fell from 819 to 777, but the misses moved to the next stage
(``port_data`` to ``beat_data``, 52 endpoints with no logic between them,
about 3 ps short), and setup at global routing fell from 46.1 to 28.2 ps.
Keeping the inferred clock gates LVT with ``set_dont_touch`` (see below)
gave 1,377 hold buffers and was not kept either.

After: signoff-09 and signoff-eco-03
------------------------------------

``make hold-report`` on the final database of ``puttyroot`` from the
sign-off run::

  Counted: 819. Put in by hold repair in the stage logs (3 RSZ-0032 messages): 819.

  By the class of the endpoint that binds:
    Class                               Buffers  Endpoints  Area um2  Leakage TT nW
    scan-in                                 197        143     16.20         170.29
    functional D                            622        279     54.41         638.99
    all                                     819        422     70.61         809.29

  By the mode and corner with the least slack at the buffer's endpoints:
    Class                func SS     func TT     func FF    shift SS    shift TT    shift FF     untimed
    scan-in                    0           0         197           0           0           0           0
    functional D               0           0         614           0           0           8           0

  By cell: BUFx2_ASAP7_75t_L 445, BUFx4_ASAP7_75t_L 374

On the ECO level the same 819 buffers (197 scan-in, 622 functional D) leak
82 nW at TT. No SRAM input has a hold buffer. The scan chains hold 856 to
862 flops each, as before, and their wire between flop centres fell from
19.5 mm to 16.0 mm; 198 shift steps captured on a clock over 5 ps later
before the new order and 22 after it.

The SRAMs, on extracted wires in the functional mode, each corner in a
session of its own (the range over the six macros, in ps):

==================================================  ==============  ==============
Figure                                              Release 1.2     Release flow
==================================================  ==============  ==============
Clock arrival at SS                                 282.8 to 297.2  233.1 to 248.6
Clock arrival at FF                                 169.3 to 178.8  137.5 to 149.1
Worst setup slack of write data at SS               53.4 to 81.3    105.0 to 181.0
Worst setup slack of the address at SS              44.1 to 194.5   89.5 to 266.2
Worst setup slack of a read path at SS              434.0 to 541.6  497.4 to 606.4
Worst hold slack of an input at FF                  29.0 to 56.9    17.0 to 27.0
Hold buffers on SRAM inputs                         2,068           0
==================================================  ==============  ==============

The planned skew is about 30 ps at FF and 55 ps at SS against the
registers; write and address setup gained, since the hold buffers had been
on those paths. The release-1.2 hold slacks include its buffers.

Sign-off: signoff-09 and signoff-eco-03
---------------------------------------

``puttyroot``: SIGNOFF PASS, 29 passed. ``puttyroot_eco``: SIGNOFF PASS, 31
passed, with the rebuilt views. Every own step of ``make signoff`` passed
(RTL benches, four-state checks of the RTL, synthesis and both final
netlists, scan shift of both final netlists with 8 chains of 856 to 862
flops, Vt mix, clock reports of both levels at SS, TT and FF in both modes,
slack report, maps and both hold reports). The figures of release 1.2 are
those of signoff-08 and signoff-eco-02 and of the release-1.2 run, which
had the same layouts.

=========================================  ============  ============  ============  ============
Figure                                     1.2 block     1.3 block     1.2 ECO       1.3 ECO
=========================================  ============  ============  ============  ============
Placed cells                               65,215        61,756        65,215        61,756
Hold buffers                               4,507         819           4,507         819
... on SRAM inputs                         2,068         0             2,069         0
... on scan-in pins                        1,472         197           1,493         197
... on functional D pins                   964           622           942           622
... other (scan_en tree)                    3             0             3             0
Hold buffer area (um2)                     364.9         70.6          364.9         70.6
Hold buffer leakage at TT (nW)             4,349         809           737           82
Cell area (um2)                            9,654.2       9,378.4       9,654.2       9,378.4
Leakage at TT (mW)                         0.862         0.859         0.798         0.798
Workload power at TT (mW)                  44.93         44.68         44.33         44.10
Hot tiles (make congestion-map)            78            62            78            62
Peak routing use of M4 to M7               83.1%         83.6%         83.1%         83.6%
Wire length (um)                           447,469       441,058       447,469       441,058
Setup slack, SS (ps)                       +49.9         +75.5         +19.1         +15.7
Hold slack, FF (ps)                        +5.8          +3.2          +7.9          +4.7
Setup slack in shift mode, SS (ps)         +2,115.8      +2,136.1      +2,060.2      +2,083.0
Clock skew (ps)                            40.7          35.3          41.1          35.7
Port registers from the mean (ps)          15.4          11.8          15.5          12.0
Worst clock-pin slew, SS (ps, flow)        53.7          52.5          53.7          52.5
Static IR drop                             0.72%         0.74%         0.71%         0.73%
RVT / SLVT after the leakage recovery      n/a           n/a           87.3 / 0.5%   88.3 / 0.5%
Latency (cycles) / throughput (MB/s)       1,770/3,806   1,770/3,806   1,770/3,806   1,770/3,806
=========================================  ============  ============  ============  ============

The die (26,916 um2, aspect 1.6025) and the floorplan's 48.00% are those of
release 1.2. The worst clock-pin slew is the flow's clock report
(``make clock-report``, the layout tool's extraction), which found every
pin within 60 ps at SS, TT and FF in both modes on both levels. Hold slack
fell by 2.6 ps (block) and 3.2 ps (ECO): the repair now pads only what
misses its 5 ps margin on global routes, so fewer endpoints keep the slack
that the surplus buffers gave; it is met at every corner and mode.

The hold buffers cost little leakage in either release (0.5% of the block's
at TT), so leakage barely moves; their area and the cells they take out of
the SRAM pin channels are most of the gain, with 3,459 fewer cells, 276 um2
less cell area, 6.4 mm less wire, 16 fewer hot tiles and 0.25 mW less
workload power.

Clock gates on the dont_use lists
---------------------------------

The clock-gate wrapper instantiates ``ICGx1_ASAP7_75t_R``, which the RVT
bar put on every step's dont_use list; synthesis warned (OUT-012) of five
barred cells in its netlist. Synthesis and each layout step now take the
wrapper's cell off their lists (``WRAPPER_CLOCK_GATE`` in the Makefile,
``bar_cells`` in ``flow/setup.tcl``), and the synthesis netlist came out
byte for byte the same, with no OUT-012. With the cell free, setup repair
after the tree gave 247 of the 777 inferred clock gates the RVT flavour;
the trees are timed with them, and sign-off passes clock slew and skew.
Keeping the inferred gates LVT with ``set_dont_touch`` changed the tree
that was built (1,301 buffers against 1,106) and left 1,377 hold buffers
with a hold miss of 0.3 ps at the ECO stage, so it was not kept.

What stays open
---------------

* 622 hold buffers on functional D pins: the stream and AXI4-Lite input
  registers, clocked about 22 ps after the mean arrival from which the
  inputs' minimum delay of 0 counts, the 48 ps of hold uncertainty between
  the two clocks, and inter-unit paths behind different clock gates. The
  one fix tried moved the misses a stage on.
* 197 hold buffers on scan-in pins, mostly where the chain must pass from
  one unit's gated tree to another's.
* Hold slack of +3.2 ps at FF in the block, on the layout tool's margin of
  5 ps on global routes.
