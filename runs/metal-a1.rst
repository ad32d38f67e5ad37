metal-a1: revision A1 in metal only on the A0 database
=======================================================

Revision A1 adds IRQ_STATUS and IRQ_ENABLE bit 3, recovered, and reads ID
0x50520101 (Puttyroot-ECC interface, section Registers). The change is made
by ``flow/a1_patch.tcl`` on the A0 database of ``puttyroot_eco`` from the
spares that ``eco/a1/spares.tsv`` lists, routed in metal alone, and signed
off as the level ``puttyroot_a1`` in run signoff-a1-01. No cell was added,
removed, resized or moved, and the router rerouted only the nets that the
patch touched. The database is that of commit 0a4007b (``make a1`` on the
A0 build of commit 90cab6b with the ECO of da92923, 8 threads).

Equivalence method
------------------

The trial of run record metal-01 left every proof of a patched netlist
undecided. Before the A1 cells were chosen, its one-gate patch on A0 (the
spare flop ``spare_c02_sdfhx1_13`` takes over ``last_status[0]``, and the
revision bit 0 moves) was proved again in a scratch folder, against the
trial's patched RTL synthesized with the block's synthesis script:

===  =============================================================  ============================================  ========
Run  Proof                                                          Verdict                                       Time
===  =============================================================  ============================================  ========
1    Sign-off's equiv, synthesis netlist as written                 PASS, 6,895 of 6,895 registers                46 s
2    Sign-off's rtl, the same                                       PASS, 111 points on random runs, as A0        403 s
3    Sign-off's equiv, spare flop named in the synthesis netlist    PASS                                          45 s
4    Sign-off's rtl, the same                                       PASS, the same 111 points                     459 s
5    Project's equivalence, record as written, no resets named      undecided (exit 2), 5,509 registers unpaired  8.9 min
6    The same with both resets named                                undecided (exit 2), 5,509 registers unpaired  21.6 min
7    Project's equivalence, spare flop named in netlist and record  EQUIVALENT (exit 0)                           33 s
8    The same with both resets named                                EQUIVALENT (exit 0)                           32 s
===  =============================================================  ============================================  ========

Sign-off's own checks pair the spare flop by its behaviour and never had
the problem; the trial had not run them. The project's equivalence check
pairs registers through the register record that synthesis writes beside
its netlist. While the used spare flop has no partner by name in that
record, one compare point stays open (bit 0 of ``reply_rdata``, which
returns the two changed bits), and the search for a relation between the
registers then fails as a whole: the thousands of unpaired registers in the
diagnosis follow from that one. Runs 5 and 7 differ only in that one name.
Naming the resets neither causes nor cures it, so the flow does not name
them. Each proof was also run once where it must fail (against A0's
synthesis and RTL), and failed at ``reply_rdata[0]``.

The A1 synthesis therefore names each register that a spare flop takes
over after that spare, in the netlist and in the record
(``tools/name_spare_registers.py``, run by ``make a1-synth``). Synthesis
keeps every other name. It cannot rename a cell itself, and keeping a
register under the spare's name would take a wire of that name in the A1
RTL, so the renaming runs on its written output.

The patch
---------

The A1 RTL writes each new next state as a combinational function of A0
registers, so the patch builds the same functions from A0 nets, found by a
bit-parallel simulation of the A0 netlist on random register states:

* The 14 leaves of recovered are the next states of LAST_STATUS bits 16 to
  22 and 24 to 30 (``!rst && sent_word[i]``, one load each): synthesis
  merged the status word's slot mux into them, so A0 has no net of the
  status word itself. A tree of 12 two-input gates ORs them.
* The beat term comes from ``net3262`` (``!status_sent``) and the next state
  of LAST_STATUS bit 0 (uncorrectable), through an AOI21 and an OAI21.
* IRQ_STATUS bit 3 takes the clear select ``_020201_`` and the reset leaf
  ``net2946`` that bits 2:0 use, IRQ_ENABLE bit 3 the write enable
  ``net5615`` and ``_039209_``.
* ``irq`` takes an AND2 of bits 2:0's ``_022404_`` with bit 3's term ahead of
  the NOR2 ``_071302_``; ``reply_rdata[3]`` ORs bit 3 of both words into its
  old next state ``_020460_``.
* ``s_axil_wdata[3]`` reaches the new flop through a BUFx8, an XOR2 used as
  a buffer and two NOR2 used as inverters; the flop's QN reaches the clk
  registers through an XOR2 and a BUFx8 and an INVx2 that gives the true
  bit.
* The revision bit 0 net moves from ``u_low`` to ``u_high``.

================================  =====================  ===================  ================  ========
Register                          Spare flop             Clock leaf           Chain, position   Distance
================================  =====================  ===================  ================  ========
``u_axil_slave.wdata[3]``         spare_c06_sdfhx1_14    clknet_leaf_4        5, 27             4.37 um
``u_ecc_regs.irq_status[3]``      spare_c02_sdfhx1_13    clknet_leaf_104      5, 321            8.37 um
``u_ecc_regs.irq_enable[3]``      spare_c12_sdfhx1_14    clknet_leaf_94       5, 332            8.05 um
================================  =====================  ===================  ================  ========

Distances are Manhattan, between cell centres, from the A0 register of the
same field. The patch used 35 spares of 7 control clusters:

==========  =====  ==================================================  ==============
Cluster     Cells  Masters                                             Distance (um)
==========  =====  ==================================================  ==============
c02         4      SDFHx1 (irq_status[3]), AOI21, OAI21, AO22          7.48 to 8.67
c06         6      SDFHx1 (wdata[3]), BUFx8, XOR2, NOR2 x2, AND2       3.21 to 4.99
c07         5      NOR2 x2, AOI21, AND2, NAND2                         0.92 to 11.15
c12         7      SDFHx1 (irq_enable[3]), XOR2, BUFx8, INVx2, NAND2,  6.07 to 8.23
                   OAI21, AO22
c15         7      NOR2 x2, NAND2 x2, AOI21, AOI22, AO22               1.27 to 3.27
c28         5      NOR2 x2, AO22, AOI21, INVx2                         3.54 to 4.72
c31         1      OAI21 (next state of irq_status[3])                 12.61
==========  =====  ==================================================  ==============

By master: 3 SDFHx1, 8 NOR2x1, 4 NAND2x1, 4 AO22x1, 4 AOI21x1, 3 OAI21x1,
2 AND2x2, 2 XOR2x1, 2 INVx2, 2 BUFx8 and 1 AOI22x1. Two gates stand beyond
the plan's 10 um, because the clusters nearer to the register file had no
free gate of that kind left. No tie-high spare is used: a tie-high cell has
no connection in A0, and the frozen check counted four of them as added
cells in a first run. A gate with an input held at 1 takes one net on both
inputs instead.

Each new flop takes the clock leaf of the nearest A0 register of its field,
which gives these registers no clock gate, and is threaded into scan chain
5 between two flops of the same leaf, with its scan enable on a branch of
``scan_en`` (``net5514``, 3 pins, or ``net4027``, 27 pins). No link needed a
hold buffer. Each scan flop passes its input on inverted, so chain 5 grows
from 862 to 865 flops and its ``scan_out`` is inverted against A0; the patch
writes the positions into ``scan_changes.txt`` beside its netlist, which the
scan checks read.

The patch script checks that the DEF written from its start gives the A0
checksum, clears dont_touch on what it touches, opens an incremental global
route, makes the connections, removes the wires of the 78 touched nets (43 of A0 and
the 35 new ones), closes the route and runs the detailed router with antenna bridging and no
diode, then sets dont_touch again and stops on any router marker or any cell
added, removed, resized or moved. The router ended with 0 violations. A
comparison of the NETS sections of the A0 and A1 DEFs finds 43 A0 nets
changed, each one that the patch touched, and no special net changed, so the held
wires needed no other treatment. The session takes about 10 s, and a second
run gave the same DEF and netlist, byte for byte.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

* The first patch left two flops' D pins open; the netlist simulation
  caught it.
* Before any delay, FF hold failed at the write-data flop (-18.1 ps, design
  review A1-2) and from it into irq_enable[3] (-10.1 ps).
* The reset of irq_status[3] was first taken from ``net3312``, a reset-tree
  net driven by an INVx1. The new load took its slew to 302 ps at SS and
  failed setup at three endpoints (-10.6 ps at ``irq_enable[1]``). The
  INVx2 leaf ``net2946`` that bits 2:0 use restored A0's slack. A net with
  few loads is not enough: the driver and its place in the tree count.
* Four tie-high spares counted as added cells, as above.
* The first whole sign-off run failed the electrical check on
  ``port_buffers``: ``s_axil_wdata[3]`` met logic (the XOR2 used as a
  buffer) with no buffer between. A spare BUFx8 now stands first after the
  pin. The same run failed both A1 faults, because the faults copy lacked
  the block's synthesis netlist and make rebuilt the whole block there,
  which erased the planted fault; the faults now name the whole chain of
  built files.

Sign-off
--------

``signoff run signoff/puttyroot_a1.toml --record`` from commit ed8937d
(run signoff-a1-01):

::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  lock         3 of 3 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 34 s
  PASS  grid         7 of 7 items passed, 44 s
  PASS  size         2 of 2 items passed, 47 s
  PASS  structure    7 of 7 items passed, 59 s
  PASS  macros       11 of 11 items passed, 70 s
  PASS  crossings    2 of 2 items passed, 121 s
  PASS  parasitics   3 of 3 items passed, 133 s
  PASS  electrical   13 of 13 items passed, 134 s
  PASS  slack        36 of 36 items passed, 138 s
  PASS  design       14 of 14 items passed, 138 s
  PASS  corners      11 of 11 items passed, 152 s
  PASS  frozen       14 of 14 items passed, 178 s
  PASS  lvs          7 of 7 items passed, 280 s
  PASS  exceptions   3 of 3 items passed, 303 s
  PASS  constrained  19 of 19 items passed, 304 s
  PASS  clocks       16 of 16 items passed, 304 s
  PASS  sdc          21 of 21 items passed, 304 s
  PASS  bench        16 of 16 items passed, 512 s
  PASS  equiv        6 of 6 items passed, 545 s
  PASS  coverage     3 of 3 items passed, 708 s
  PASS  routing      5 of 5 items passed, 714 s
  PASS  gatesim      24 of 24 items passed, 777 s
  PASS  drc          3 of 3 items passed, 784 s
  PASS  power        4 of 4 items passed, 822 s
  PASS  mutants      2 of 2 items passed, 868 s
  PASS  ir           2 of 2 items passed, 910 s
  PASS  rtl          7 of 7 items passed, 1060 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        11 of 11 items passed, 0 s
  PASS  faults       2 of 2 items passed, 14 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS puttyroot_a1: 31 passed; not applicable: antenna, levels, record

The frozen check kept ``base_layers``, ``placement``, ``pins``,
``pin_order``, ``outline``, ``ports`` and ``clock_tree`` against the A0 DEF,
with V0, V7 to V9, M8 and M9 held, and its ``except`` allowed the three new
sinks of the clock tree. Its figures, with the level's own goals, and the
main figures beside A0's:

====================================  =====================  =====================
Figure                                A0 (signoff-eco-04)    A1 (signoff-a1-01)
====================================  =====================  =====================
cells_added, removed, resized, moved  n/a                    0, 0, 0, 0
nets_rerouted                         n/a                    77
Setup at SS / hold at FF, both modes  +23.4 / +4.5 ps        +23.4 / +4.5 ps
Leakage at TT                         0.799 mW               0.799 mW (goal 0.807)
Workload power at TT                  44.00 mW               44.01 mW
Static IR drop                        0.81%                  0.81%
Placed cells, registers               61,955, 6,890          61,955, 6,893
Wire length                           428,238 um             428,665 um
Coverage, lines and branches          98.0%, 97.1%           98.0%, 97.1%
Mutants, all and control              29 of 30, 19 of 20     29 of 30, 19 of 20
Throughput, latency                   3,805.8 MB/s, 1,770    3,805.8 MB/s, 1,770
====================================  =====================  =====================

equiv proved the patched netlist against the A1 synthesis netlist with
``scan_en`` at 0 and the scan outputs left out, and rtl against the A1 RTL,
with 112 of 21,522 points (in the Chien search's counters, as on A0) on
random runs. gatesim ran the twelve A1 bench runs on both netlists from
random starts and all ones. The faults check planted an unlisted used spare
(``spare report: FAIL, 7 problems``) and a moved spare in the A1 DEF
(``tapeout: FAIL, this build differs from revision A1``). The project's own
checks on the A1 database (``make a1-checks``, ``make a1-rtl-bench``,
``make a1-equivalence``) all passed: four-state, scan shift through all
eight chains with the three threaded flops (chain 5, 865 flops, 867
inversions), clock slew at 10,734 pins within 60 ps at every corner and
mode (52.7 ps worst at SS), port registers within 8.5 ps of the mean, 1,043
hold buffers as on A0, the Vt mix, the spare report (35 spares in use as
listed, 674 free, all as fixed at placement) and the three RTL benches.

New paths
---------

``make`` reports each new path with ``flow/a1_paths.tcl``, one session a
mode and corner, on the layout tool's extraction (setup at SS, hold at FF,
in ps; the pin path against the 1.0 ns input budget):

====================================  ========  =======  ==========  ===========================
Path                                  Setup SS  Hold FF  Hold FF     A0, setup SS / hold FF
                                      func      func     shift
====================================  ========  =======  ==========  ===========================
pin ``s_axil_wdata[3]`` to wdata[3]   606.1     26.5     26.5        wdata[2:0]: 615 / 16
status_sent to irq_status[3]          559.3     69.3     69.3        n/a
any start to irq_status[3]            252.3     30.1     30.1        irq_status[2]: 316 / 47
any start to irq_enable[3]            191.0     17.2     17.2        irq_enable[2]: 202 / 41
irq_status[3] to reply_rdata[3]       637.0     53.7     53.7        n/a
irq_enable[3] to reply_rdata[3]       650.8     53.6     53.6        n/a
irq_status[3] to irq                  415.0     66.3     66.3        n/a
irq_enable[3] to irq                  429.6     63.1     63.1        n/a
any start to reply_rdata[3]           56.1      48.0     48.0        108.5 / 34.3
any start to irq                      367.5     62.7     62.7        390.5 / 55.9
scan links, shift mode                > 4,819   n/a      24.1-34.5   n/a
====================================  ========  =======  ==========  ===========================

In shift mode every functional path above has 2,788 ps of setup or more at
SS (200 MHz), and its hold at FF is the same as in functional mode.

The write-data flop's clock arrives 0.1 ps after the mean of the 64 other
AXI4-Lite port registers at SS (limit 30 ps). The slew at the BUFx8 after the
pin is 61.8 ps at SS after 75 um of wire, since the unread pin stands at
the east end of the south edge and cannot move in metal. ``reply_rdata[3]``
loses 52 ps of setup to the gates added at its D and keeps 56.1 ps.

Views
-----

``make a1-views`` wrote the hand-off views of A1 from this database, and
``make a1-views-copy`` put the LEF and the three Liberty files into
``views/a1/`` (commit 0a4007b), which signoff-a1-01's rebuilt check
compared with the views it found built. The LEF equals A0's, because it
blocks M1 to M7 whole. In the Liberty views ``s_axil_wdata[3]`` gains its
setup and hold arcs and the input capacitance of its buffer (about 7 fF).
The view script's own timing, on the layout tool's extraction, read setup
at SS and hold at FF of +15.0 ps and +5.2 ps in functional mode and
+2,106.6 ps and +5.2 ps in shift mode.

What was not checked
--------------------

* The DRC deck ran on sign-off's sample of 55 of the die's 273 windows, and
  judged from their shapes at most one of them covers patch cells. The
  router and sign-off's routing check found no violation.
* Late frames are checked for bit 3 on the RTL only (the decode deadline
  bench moves a frame's age, which no port can do).
* The mutant draw did not fall on the new logic of bit 3; the directed
  faults of the specification, section Checks of A1 seen to fail, stand in.
* The patch names A0 nets as synthesis named them, which is safe only on
  the A0 database; the script stops on any other by its checksum.
