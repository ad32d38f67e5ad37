grade-1200: the 1,200 MHz grade, from its first layout to sign-off
==================================================================

The grade was built with ``make grade``, ``make grade-eco`` and
``make grade-views`` on 8 threads from the flow of commit 57eae59, which
differs from the release commit only in reports, checks and documents that
no stage reads. Runs place-23 to eco-06 in the table of Runs are its block,
and signoff-1200-01 and signoff-1200-eco-01 are the whole sign-off runs of
``puttyroot_1200`` and ``puttyroot_1200_eco`` with ``--record``. Two earlier
whole runs of the same layouts, without ``--record``, gave the same figures
and failed only the record check, for want of a row.

What failed first
-----------------

The first placement stopped in the spare plan::

  spare plan: 6893 registers, 1457 of the control units
  spare plan: 3035 sites allowed, 31 bins of u_chien_search left out
  spare plan: FAIL, control register at 53.0 80.4 lies beyond 10.0 um of every site

The grade's placement put four registers of ``syn_buffer_value`` under the
lower syndrome RAM (lower edge at y = 82.08 um). The plan keeps clusters out
of a 10 um band around every macro, on all four sides, and the band, the
Chien array's bins and the 10 um reach left no site for them. Only the
macros' west and east sides have pin channels, so the plan got a last choice
of sites below a macro, at least 2 um under it and clear of the channels
beside it. It is taken only when no other site reaches a register, so A0's
plan and database are unchanged (``make tapeout-check`` passed for A0 and
A1 after the change)::

  spare plan: a cluster at 45.4 79.9 below a macro reaches 4 control registers
  spare plan: 36 control clusters reach every control register within 10.0 um

Closure
-------

The flow then closed the grade on its first layout, with no change of its
settings:

==================  ===============  ==============  ===========  ======================
Stage               clk setup (ps)   axil_clk (ps)   Hold (ps)    Cells
==================  ===============  ==============  ===========  ======================
Synthesis estimate  +1               -               -            56,609 (11,558.3 um2)
Placement           +9.4             +182.2          -40.9        60,325
Clock tree          +26.7            +121.2          -57.0        61,363
Global routing      +12.3            +89.0           +5.1         62,442
Detailed routing    +27.1            +103.9          -1.8         62,442
Routing ECO         +30.4            +87.7           +0.4         62,441
Sign-off            +37.5            -               +0.3         62,441
==================  ===============  ==============  ===========  ======================

The layout tool's figures are on estimated wires with ideal clocks after
placement, with the tree after it, on global routes, and on extracted wires
after routing, with ``scan_en`` left open. Global routing left no overflow
and detailed routing no marker. Sign-off's figures are setup at SS and hold
at FF in both modes.

The plan's path classes, read by ``make grade-paths`` on extracted wires at
SS (setup) and FF (hold), on A0's block at 909 ps and on the grade's at
833 ps::

  grade paths: statistics counters      func  slow  setup     46.1 ps at u_ecc_regs.bits_corrected[22]$_SDFF_PP0_/D
  grade paths: syndrome RAM inputs      func  slow  setup     47.3 ps at u_syn_ram1.u_macro/addr_in[4]
  grade paths: data bank inputs         func  slow  setup     49.6 ps at u_data_bank1.u_macro/wd_in[63]
  grade paths: sequencer slot counters  func  slow  setup     30.9 ps at u_frame_sequencer.slot_corrected[0][15]$_SDFFE_PP0P_/D
  grade paths: read data bit 3          func  slow  setup    238.0 ps at u_ecc_regs.reply_rdata[3]$_SDFFE_PP0P_/D
  grade paths: BM solver                func  slow  setup    140.3 ps at u_bm_solver.delta[6][3]$_DFFE_PP_/D
  grade paths: Chien search             func  slow  setup     39.8 ps at u_chien_search.root_flags[31]$_DFFE_PP_/D
  grade paths: RS decoder               func  slow  setup     41.7 ps at u_rs_decoder.pick_conjugate[1][9]$_DFF_P_/D
  grade paths: s_axil_wdata[3] pin      func  slow  setup    491.8 ps at u_axil_slave.wdata[3]$_DFF_P_/D

=========================  ==============  ==============  =============
Class                      A0 at 909 ps    Grade, setup    Grade, hold
=========================  ==============  ==============  =============
Statistics counters        +58.2           +46.1           +11.7
Syndrome RAM inputs        +88.5           +47.3           +8.8
Data bank inputs           +104.7          +49.6           +28.9
Sequencer slot counters    +78.9           +30.9           +9.9
Read data bit 3            +227.0          +238.0          +18.9
BM solver                  +218.6          +140.3          +6.8
Chien search               +59.9           +39.8           +3.8
RS decoder                 +77.8           +41.7           +4.8
``s_axil_wdata[3]`` pin    unread          +491.8          +12.2
=========================  ==============  ==============  =============

The plan started from run record signoff-08 (release 1.2, layout timer at
909 ps), where the counters read +37 ps and the syndrome RAMs' address pins
+44 ps. A0's present block has more slack on every class, and at 833 ps
each class would still have started 76 ps shorter. Synthesis against the
833 ps constraints sized those cones for the period, and the flow's repair
finished them by sizing and SLVT where a path asked: the SLVT share is 3.0%
after synthesis, 3.8% at placement and 1.1% on the routed block, at most
6.0% in a unit (the register file, unit map). No clock skew was used, the
SRAMs keep their tap three levels above the leaf buffers (design review
G3), and the hold-buffer report counts 9 buffers on SRAM inputs, against
A0's 11. No RTL patch was needed, so the miss clause of the plan (three
attempts) was not reached.

The ten worst setup endpoints of the grade's block at SS (``make
slack-report``) are the classes above: two sequencer slot counters
(+30.9 and +38.3 ps), two corrector entry states (+33.9 and +38.0 ps), a
Chien root flag (+39.8 ps) and five RS decoder conjugate picks (+41.7 to
+43.0 ps).

Sign-off
--------

``puttyroot_1200`` (signoff-1200-01)::

  figures: bench_throughput_mbyte_s=4153 bench_latency_cycles=1770 synth_cells=56603 die_area_um2=26916 core_area_um2=25477 cell_area_um2=9452.1 wire_length_um=4.3858e+05 power_mw=47.596 period_ns=0.833 setup_slack_ns=0.037459 hold_slack_ns=0.000322 timed_endpoints=30202 exceptions=2 excepted_endpoints=0 die_aspect=1.6025
  PASS  frozen       4 of 4 items passed

``puttyroot_1200_eco`` (signoff-1200-eco-01)::

  PASS  rebuilt      5 of 5 items passed
  figures: bench_throughput_mbyte_s=4153 bench_latency_cycles=1770 synth_cells=56603 die_area_um2=26916 core_area_um2=25477 cell_area_um2=9452.1 wire_length_um=4.3858e+05 power_mw=47.042 period_ns=0.833 setup_slack_ns=0.017446 hold_slack_ns=0.004215 timed_endpoints=30202 exceptions=2 excepted_endpoints=0 die_aspect=1.6025

=========================================  ==================  ==================  ======================
Figure                                     A0 (signoff-10,     Grade block         Grade ECO
                                           signoff-eco-04)     (signoff-1200-01)   (signoff-1200-eco-01)
=========================================  ==================  ==================  ======================
Period of clk                              909 ps              833 ps              833 ps
Setup at SS, both modes                    +65.1 / +23.4 ps    +37.5 ps            +17.4 ps
Hold at FF, both modes                     +2.3 / +4.5 ps      +0.3 ps             +4.2 ps
Cells synthesized, placed, final           56,593, 60,456,     56,603, 60,325,     62,441
                                           61,955              62,441
Utilization at the floorplan               48.01%              48.07%              -
Hold buffers                               1,043               1,097               1,097
SLVT share                                 0.7% / 0.4%         1.1%                0.6%
RVT share                                  - / 86.0%           0.4%                80.7%
Leakage at TT                              0.859 / 0.799 mW    0.863 mW            0.803 mW
Workload power at TT                       44.6 / 44.00 mW     47.6 mW             47.0 mW
Static IR drop (block share 1.0%)          0.82% / 0.81%       0.74%               0.74%
Clock slew, worst at SS                    52.7 ps             57.9 ps             57.9 ps
Port registers from the mean at SS         8.4 / 8.5 ps        18.9 ps             18.9 ps
Throughput (MB/s), latency (cycles)        3,805.8, 1,770      4,153, 1,770        4,153, 1,770
Coverage, lines and branches               98.0%, 97.1%        98.0%, 97.1%        98.0%, 97.1%
Mutants, all and control                   29/30, 19/20        29/30, 19/20        29/30, 19/20
=========================================  ==================  ==================  ======================

The SLVT and RVT shares count every standard cell, the spares and clock
tree included, as ``make vt-mix-final`` and ``make vt-mix-eco`` do.

Review findings
---------------

- G1: the floorplan log reads ``floorplan: round 1, core 25477 um2 in 464
  rows, taps 95.9 um2, utilization 48.07%``, and ``make check-floorplan``
  on the grade's placed DEF passes with ``utilization 48.07% at the
  floorplan of a 25477 um2 core, target 48.0% within 0.5 points``.
- G2: the floorplan copied 254 pins from ``views/puttyroot.lef``. The PINS
  section of the grade's final DEF equals A0's but for FIXED in place of
  PLACED, sign-off's frozen check of outline, pins, pin order and ports
  against A0's final DEF passed, and the grade's built LEF equals A0's
  (rebuilt check). The ``s_axil_wdata[3]`` pin path has +491.8 ps of setup
  and +12.2 ps of FF hold.
- G3: setup on the syndrome RAMs' inputs at SS is +47.3 ps and hold at FF
  +8.8 ps, with no SRAM clock skew. The hold-buffer report's SRAM rows hold
  9 buffers (all on ``u_syn_ram0`` write data).
- G4: ``make tapeout-check`` passed for A0 and A1 after the scripts took
  their SDC from a variable, and A0's and A1's rebuilt LEF and Liberty
  views equal the committed ones. The grade's leakage recovery read
  ``constraints/1200/func.sdc``, and its views SDC states
  ``create_clock -name clk -period 833.0000``.
- G5: sign-off's bench log prints ``clk period 0.833 ns`` in every run,
  and the workload reads 4,153 MB/s, on which the power and IR checks ran.

Checks seen failing
-------------------

The limits that this work added to the own reports were each run once on a
bad input:

- ``make grade-paths`` on A0's block, which has no path from
  ``s_axil_wdata[3]``: ``grade paths: FAIL, no path from s_axil_wdata[3]``.
- The hold-buffer report with an SRAM limit of 8 on the grade's 9:
  ``hold report: FAIL: 9 hold buffers on SRAM inputs, over 8``.
- The spare report with a floor of 1.5% on the grade's 1.12%:
  ``702 spares are 1.13% of 62306 standard cells, outside 1.5 to 2%`` (a
  count of class CORE alone, before the tie cells were counted too).

Sign-off's faults check planted an RVT shortfall in the grade's ECO database,
and the Vt mix check failed on it.

Open
----

- Hold at FF on the grade's block is +0.3 ps, from the slave's write data
  register ``wdata[0]`` on axil_clk to the register file's ``ctrl_enable``
  on clk, a path between the clocks that carries 48 ps of hold
  uncertainty. It passes, with less margin than A0's +2.3 ps, and the
  leakage recovery raises it to +4.2 ps on the hand-off level.
- The worst clock-tree pin slew at SS is 57.9 ps at the clock pin of
  ``u_data_bank0``'s SRAM, 2.1 ps from the 60 ps limit (A0: 52.7 ps).
- The grade's RVT share after recovery is 80.7%, against A0's 86.0%.
- Paths through the SRAMs rest on their typical-only Liberty view, so their
  slack is an estimate, as on A0.
