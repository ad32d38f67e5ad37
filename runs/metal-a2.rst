metal-a2: revision A2 in metal only on the A1 database
======================================================

Revision A2 mends two faults of the register interface that A0, A1 and the
first 1,200 MHz grade share, and reads ID 0x50520102 (Puttyroot-ECC
interface, sections Registers and AXI4-Lite protocol). The change is made by
``flow/a2_patch.tcl`` on the taped-out A1 database of ``puttyroot_a1`` from
the spares that ``eco/a2/spares.tsv`` lists, routed in metal alone, and
signed off as the level ``puttyroot_a2``. No cell was added, removed,
resized or moved.

The faults
----------

* A write or read whose VALIDs a master in reset withdrew while READY was
  high was still performed. ``axil_slave`` raised its request one edge after
  READY, on the VALIDs sampled one edge earlier, and saw ``axil_rst_n`` one
  edge later still through the boundary register. A2's bench, run on A1's
  RTL as test=withdrawn, fails with 12 errors, the first being the case of
  the fault::

    ERROR 104: withdrawn write after a1: IRQ_ENABLE reads 00000005, expected 0000000f (READY without VALID, no transfer)

* A counter could only be restarted by a write, so firmware that read and
  then cleared it lost the events counted between the two. A2's bench, run on
  A1's RTL as test=counters, reads the five counters in turn at the full
  frame rate and fails with 1,848 errors: the reads of FRAMES_ACCEPTED add up
  to 3,603 for 16 starts, since a read does not restart the count.

The RTL change
--------------

``eco/a2/rtl.patch`` applies on top of A1's copies:

* ``axil_slave`` passes the register file ``request && transferred``, where
  ``transferred`` is ``awvalid && wvalid || arvalid`` from the input
  registers, which sample the VALIDs at the handshake edge. A master in reset
  drives every VALID low, and outside reset it holds VALID up to the
  handshake, so one of them is high exactly when the access transferred. A
  request that did not transfer returns the slave to idle with no response.
* ``ecc_regs`` restarts a counter on a read of its word as on a write with
  a byte strobe. The increment of the cycle is kept, as for a write.
* The revision field moves to 0x02.

The first form of ``transferred`` chose the VALIDs by ``request_write``. In
the patched A1 layout that path ran from the ``request_write`` flop, whose
QN drives 12 pins, through the request's three hold delays, and missed setup
at SS by 74.0 ps into ``frames_dropped[9]``. The form above needs no
``request_write``. Gating the request alone left the slave waiting for a
reply after a withdrawn access, until a reset of its own. Both were found
before sign-off, and the patch was made again for each.

The patch
---------

The patch builds the new terms from A1 nets, found by a bit-parallel
simulation of the A1 netlist on random register states, and proved equal to
the A2 synthesis by ``make a2-equivalence``:

* ``_008276_`` is ``!(awvalid && wvalid)`` and the QN of ``arvalid`` its
  complement, so a NAND2 gives ``transferred`` and an INVx2 its complement.
* ``request_seen`` takes the gated request from an AOI21 with the request
  flop's QN on both pins of its AND, ahead of its five hold delays
  (``hold6340`` onwards). ``act`` takes it from an AND2 after its three
  (``net5605``, the output of ``hold6313``), next to its gates, since there
  the VALID registers arrive no later than the delayed request.
* ``_020202_`` is ``write_any``, and each of its seven loads is a counter's
  clear with its word decode. They now take ``act && !(request_write && wstrb
  == 0)`` from an AOI22 with act's complement ``_020154_`` on both pins of
  one AND and ``_010336_`` (wstrb == 0) on the other. ``request_write``
  reaches it through an INVx2 next to the flop: the 12 um branch on its true
  net had slowed the read-address mux into ``reply_rdata[0]`` to +11.3 ps at
  SS in the layout tool's timing, against +15.0 ps worst on A1.
* ``drop_n``, ``!(request && !transferred)``, goes through an AND into the
  term that every product of ``state[1:0]``'s next states takes
  (``_009889_``), into the bus reset's complement at ``state[2]``'s gate
  (``_058696_``) and into the term of the next states of the two valids
  (``_009899_``). AO22 cells serve as AND2 with their second pair on the
  cluster's tie-low net.
* The revision's bit 0 goes back to its tie-low cell and bit 1 to its
  tie-high cell.

The patch used 10 spares of three control clusters, none of them a flop, so
the clock tree and the scan chains are A1's:

=====================  ========  =====================  ========
Spare                  Master    Function               Distance
=====================  ========  =====================  ========
spare_c06_nand2x1_2    NAND2x1   transferred            5.67 um
spare_c06_invx2_0      INVx2     transferred_n          5.67 um
spare_c06_aoi21x1_7    AOI21x1   request_taken          0.95 um
spare_c28_and2x2_6     AND2x2    request_delayed_taken  7.02 um
spare_c06_invx2_1      INVx2     request_write_copy     3.48 um
spare_c28_aoi22x1_9    AOI22x1   clear_any              13.93 um
spare_c06_nand2x1_3    NAND2x1   drop_n                 0.86 um
spare_c06_ao22x1_10    AO22x1    state_enable           2.43 um
spare_c33_and2x2_6     AND2x2    response_enable        13.18 um
spare_c33_ao22x1_10    AO22x1    state2_reset_n         12.61 um
=====================  ========  =====================  ========

Distances are Manhattan, between cell centres, from the A1 gate whose
function the spare extends. Cluster c06 sits beside the slave's flops; the
gates of c28 and c33 stand 12 to 14 um away, because c06 had no AND left.
The router rerouted the touched nets with 0 markers. The session takes about
20 s.

New paths
---------

``make a2-paths`` reports the worst path through each used spare, one session
a mode and corner, on the layout tool's extraction (ps):

======================  ============  ===========  ============  ===========
Spare's function        Setup SS      Hold FF      Setup SS      Hold FF
                        func          func         shift         shift
======================  ============  ===========  ============  ===========
transferred             1,434.8       79.6         4,616.8       79.6
request_taken           431.8         34.4         4,522.8       34.4
request_delayed_taken   43.2          28.8         4,134.2       28.8
request_write_copy      203.4         40.9         4,294.4       40.9
clear_any               43.2          40.9         4,134.2       40.9
drop_n                  1,434.8       73.4         4,616.8       73.4
state_enable            253.4         65.6         2,618.7       65.6
response_enable         217.6         86.7         2,591.9       86.7
state2_reset_n          1,434.8       76.5         4,616.8       76.5
======================  ============  ===========  ============  ===========

``transferred_n`` has the figures of ``transferred``. The tightest, +43.2 ps,
runs from the request flop through the AND2 and the AOI22 into
``frames_dropped[9]``, where A1 had +97.5 ps through the OR2 and NOR2 that
the AOI22 replaces. Timed at the grade's 833 ps, the same database misses by
32.8 ps there, and the report fails, as it must.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
1fd937d (release 1.8's run, in which this level's run is signoff-a2-01)
built A2 on the A1 database of the same run and passed::

  PASS  frozen       13 of 13 items passed, 237 s
  PASS  equiv        6 of 6 items passed, 639 s
  PASS  bench        16 of 16 items passed, 779 s
  PASS  coverage     3 of 3 items passed, 1126 s
  PASS  mutants      2 of 2 items passed, 1248 s
  PASS  gatesim      24 of 24 items passed, 1268 s
  PASS  rtl          7 of 7 items passed, 1491 s
  PASS  goals        11 of 11 items passed, 0 s
  PASS  faults       1 of 1 items passed, 10 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS puttyroot_a2: 31 passed; not applicable: antenna, levels, record

The frozen check held the base layers, placement, pins, pin order, outline,
ports, clock tree and the layers V0, V7 to V9, M8 and M9 to A1's DEF, with
no exception. The fault check planted a used spare that neither patch's
table lists, and the spare report failed. Beside A1 in the same run:

====================================  =====================  =====================
Figure                                A1 (signoff-a1 in      A2 (signoff-a2-01)
                                      release 1.8's run)
====================================  =====================  =====================
cells_added, removed, resized, moved  0, 0, 0, 0             0, 0, 0, 0
nets_rerouted                         77                     28
Setup at SS / hold at FF, both modes  +23.4 / +4.5 ps        +23.4 / +4.5 ps
Outputs at SS / FF                    +129.1 / +49.7 ps      +129.1 / +49.0 ps
Leakage at TT                         0.799 mW               0.799 mW (goal 0.807)
Workload power at TT                  44.01 mW               44.01 mW
Static IR drop, VDD / VSS             0.68% / 0.81%          0.68% / 0.81%
Synthesized cells, registers          56,949, 6,893          56,667, 6,893
Wire length                           428,665 um             428,790 um
Coverage, lines and branches          98.0%, 97.1%           97.7%, 97.0%
Mutants, all and control              29 of 30, 19 of 20     29 of 30, 19 of 20
Throughput, latency                   3,805.8 MB/s, 1,770    3,805.8 MB/s, 1,770
====================================  =====================  =====================

``nets_rerouted`` counts against the level's frozen start, A0's DEF for A1
and A1's for A2. ``make a2-checks`` passed on the same database: four-state
and scan shift of the final netlist, the clock, hold and Vt reports, the
spare report with A1's and A2's 45 spares in use and every other one free
and as placed, and the paths through the patch. ``make a2-rtl-bench`` passed
the three RTL benches.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

* A first sign-off run of the grade with A2's bench failed the design check
  on 14 bench runs, against sign-off's limit of twelve. A2's two tests now
  run at the end of test=reset_axil and test=registers, and the registers
  run's watchdog allows 64,000 cycles.
* A first whole sign-off run of ``puttyroot_a2`` (not recorded) passed
  every check up to equiv and then failed the bench in two runs, while the
  project's simulator passed them. In sign-off's simulator the withdrawing
  master's changes, made with nonblocking assignments right after the
  edge, reached the slave at that edge, so every access that transferred
  at a2 read as withdrawn::

    ERROR 10782: withdrawn write after a2: IRQ_ENABLE reads 0000000f, expected 00000005 (transferred at a2, response dropped)

  and ``pop_front`` on the counters test's arrays of queues returned 0, so
  its delays came out as 1 to 52,383 cycles. The master now drives on the
  clk falling edge after each edge, as the bench's other tasks do, and the
  test reads the head of each queue and deletes it. A run of sign-off's
  design and bench checks then passed all twelve runs (3,805.8 MB/s,
  1,770 cycles).

What was not checked
~~~~~~~~~~~~~~~~~~~~

* The withdrawn accesses are made by ``axil_rst_n`` alone, on an idle
  slave, with one write register and one read register. ``rst_n``, both
  resets together and a read and a write presented together are not
  withdrawn, and no master drops one VALID outside reset, which the
  protocol forbids and A2 would perform.
* The counters test runs one seed, meets each status counter's increment
  with one read, and does not reach saturation.
* Sign-off's DRC deck runs on a sample of the die's windows, which need not
  cover the patch. The router and sign-off's routing check judge all of it.
