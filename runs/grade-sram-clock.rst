grade-sram-clock: the grade's SRAM clocks ahead of their registers again
=========================================================================

The grade's layout of run record grade-a2 failed the hold report on both of
its levels: 34 hold buffers on the SRAM inputs of the block and 30 on its
hand-off level, against the bound of 11 that revision A0 sets. The
specification hangs each SRAM on the register tree so that it is clocked
ahead of the registers that feed it at FF and its inputs need no hold
buffer, and row G3 of the design review keeps the syndrome RAMs' taps for
that reason. This record gives the cause, what was tried, and the layout
that meets the bound. Runs cts-15, route-14 and eco-08 in the table of Runs
are that layout, made with ``make grade``, ``make grade-eco`` and ``make
grade-views`` on 8 threads from commit 98c1216 (the same placement as
place-24, whose synthesis and placement did not change).

Cause
-----

Each SRAM takes a chain of two buffers, a BUFx4 and a BUFx12, spaced evenly
from the nearest tap three levels above an ungated leaf buffer to its clock
pin. In the grade's placement that tap for ``u_syn_ram0`` (the upper
syndrome RAM) stands at (54.5, 79.4) um, south-east of the lower RAM, and
the pin at (42.83, 127.21) um, on the far side of both RAMs. The channels
beside the macros are closed to cells, so legalization pushed the BUFx4 to
(60.7, 85.0) um and the BUFx12 to (31.9, 111.2) um, to either side of the
two RAMs. The chain's delay grew to 58.3 ps at FF, against 48.9 ps on A0,
and on the final database of grade-a2 the clock reached the RAM's pin at
156.4 ps at FF and the registers of ``syn_buffer_value`` that feed its write
data at 143.1 ps: the RAM was clocked 13.3 ps after them, where A0 clocks it
1.2 ps before them (143.9 against 145.1 ps). The 50 ps hold time of the
RAM's model at FF then took the routing stage's and the ECO's hold repair
on 24 write-data pins.

What was tried
--------------

==============================================  ================================  ==========
Variant (scratch builds on 8 threads)           Result                            Kept
==============================================  ================================  ==========
One BUFx12 in place of the chain                slew 107 to 184 ps on placement   no
                                                wires; ``u_syn_ram0`` still
                                                -7.5 / -4.4 ps of hold at FF
Higher tap chosen by hold slack, chains moved   -4.5 ps of hold at FF after       no
back to their planned places after the trials   detailed routing
Higher tap chosen by hold slack, chains kept    0 hold buffers on SRAM inputs     yes
legalized as tried
==============================================  ================================  ==========

The kept rule (``flow/cts.tcl``) first legalizes the chains and reads each
SRAM's worst input slack on placement wires, hold at FF and setup at SS.
Where hold falls below ``clock_sram_hold_floor``, the chain is hung in turn
on the nearest three taps of each higher level, up to five levels above a
leaf, and the first tap that meets the floor while giving up no more than
45 ps of setup is kept. The grade sets the floor to 15 ps, the 5 ps hold
margin and 10 ps for the routed tree (``flow/grade_1200.tcl``); A0, A1 and
A2 leave it empty and keep the nearest tap, and their tape-out checks
passed with the rule in the flow. On the grade::

  cts: u_syn_ram0.u_macro inputs: hold -6.7 ps at FF, setup 6.6 ps at SS
  cts: u_syn_ram0.u_macro fed like clkbuf_2_0__f_clk at 54.3 um: hold 19.7 ps at FF, setup -36.5 ps at SS
  cts: u_syn_ram1.u_macro inputs: hold 6.8 ps at FF, setup -7.9 ps at SS
  cts: u_syn_ram1.u_macro fed like clkbuf_2_0__f_clk at 30.5 um: hold 30.4 ps at FF, setup -41.8 ps at SS

Both syndrome RAMs now hang four levels above the leaves. The setup repair
that follows in the same stage closes their address and write paths on the
driving side, as row G3 asks. The four data banks keep their taps.

Static IR drop
--------------

The first layout with the new taps read 1.03% of static drop on ``VSS`` on
the block and 1.02% on its hand-off level, over the block's share of 1.0%,
at the last clock buffer of data bank 2. That buffer stood in a row under
the bank's halo at the mouth of its channel, where the M5 straps stop and
the rails are fed from one side. With ``clock_sram_below_halo`` set, as the
grade sets it, a chain buffer in the rows under a macro's halo and its
channels moves down to the highest row clear of the halo::

  cts: 8 SRAM clock buffers moved below the rows under the macros, 0 left there

The block then read 0.62% on ``VDD`` and 0.52% on ``VSS`` (run
signoff-1200-03, below).

Closure
-------

==================  ===============  ==============  ===========  ============
Stage               clk setup (ps)   axil_clk setup  Hold (ps)    Placed cells
==================  ===============  ==============  ===========  ============
Placement           -5.1             +162.7          -40.4        60,494
Clock tree          +27.6            +92.0           -77.8        61,505
Global routing      +22.4            +13.6           +5.3         62,326
Detailed routing    +32.0            +46.1           -9.2         62,326
Routing ECO         +32.0            +22.7           +2.2         62,325
==================  ===============  ==============  ===========  ============

Global routing left no overflow and detailed routing no marker. The short
ends after detailed routing are 17 registers of axil_clk, whose tree the
root balance had delayed on global routes; the routing ECO's clock trim
takes one of its two delay buffers out, and hold is then +2.2 ps on clk and
+5.9 ps on axil_clk. The routing ECO no longer repairs hold: that repair
stands in ``flow/eco_hold_repair.tcl``, which no target runs, and ran inside
the routing ECO at commit 30bfb1f. A0's block and the grade's gave the same
final DEFs without it.

At FF on the final database, the clock reaches ``u_syn_ram0`` at 131.9 ps
and the registers that feed it at 143.4 ps (11.5 ps ahead), and
``u_syn_ram1`` at 127.3 ps against 148.0 ps (20.7 ps ahead). The path
classes of ``make grade-paths`` on the block (extracted wires)::

  grade paths: syndrome RAM inputs      func  slow  setup     72.5 ps at u_syn_ram1.u_macro/addr_in[4]
  grade paths: data bank inputs         func  slow  setup     55.8 ps at u_data_bank3.u_macro/wd_in[49]
  grade paths: Chien search             func  slow  setup     42.3 ps at u_chien_search.root_flags[50]$_DFFE_PP_/D
  grade paths: RS decoder               func  slow  setup     46.7 ps at u_rs_decoder.pick_conjugate[0][0]$_DFF_P_/D
  grade paths: syndrome RAM inputs      func  fast  hold      26.1 ps at u_syn_ram0.u_macro/wd_in[23]
  grade paths: data bank inputs         func  fast  hold      25.3 ps at u_data_bank3.u_macro/wd_in[22]

The hold report counts 871 hold buffers on both levels (172 on scan inputs,
694 on functional D pins, 5 untimed) and none on an SRAM input, against 944
and 34 on the previous layout::

  hold report: PASS, 871 hold buffers
  grade-checks: every check passed
  grade-eco-checks: every check passed

The leakage recovery moved 51,251 of 59,546 logic cells to RVT (82.3% of
all cells, SLVT 0.7%) and kept +15.0 ps of setup at SS and +5.8 ps of hold
at FF in its own session. The worst clock-tree pin slew is 52.6 ps at SS,
at the clock pin of the second data bank.

Sign-off
--------

``signoff run signoff/puttyroot_1200.toml --record`` on this layout (run
signoff-1200-03) gave SIGNOFF PASS with 29 checks and read +36.3 ps of setup
at SS, +1.8 ps of hold at FF, 0.62% / 0.52% of static drop, 0.864 mW of
leakage and 47.9 mW at TT. The same on the hand-off level (signoff-1200-eco-03)
wrote its rows, +19.8 ps of setup and +5.1 ps of hold, on a leakage-recovered
database that did not stem from this block: its wire length is 459,104 um
and its cell area 9,416.5 um2, where the leakage recovery keeps the block's
458,639 um and 9,415.5 um2. The machine was replaced before that report or
database was read again, so neither its verdict nor the cause is recorded
here. Both rows are in ``runs/signoff.csv`` (commit 5a78b70), with the views in
``views/1200`` written again from this layout. On the new machine, ``make
grade-views`` from commit 5a78b70 gave the same final DEF of the block
(SHA-256 41165267...) and the same views byte for byte. Release 1.9's run
(run record release-1.9) built the layout again from a clean checkout and
judged both levels with the release bars.
