Puttyroot-ECC interface
=======================

Puttyroot-ECC takes one frame of 592 beats of 64 bits on ``s_axis``, corrects
it, and sends 512 data beats and a status beat on ``m_axis``, a fixed 1,770
``clk`` cycles after the frame's first beat. You control it and read its
counters over a 32-bit AXI4-Lite slave on ``axil_clk``. The frame format and
the decoding rules are in the specification.

Ports
-----

Every input and output is registered at the block boundary, except three
inputs. ``s_axil_bready`` and ``s_axil_rready`` reach the slave's state and
valid registers through logic, so that a handshake ends the response in its
own cycle. ``scan_en`` drives the scan enables directly.

=================  ====  =====  =========  ====================================================
Port               Dir   Width  Clock      Use
=================  ====  =====  =========  ====================================================
clk                in    1                 Core clock, 1,100 MHz
axil_clk           in    1                 AXI4-Lite clock, clk divided by 2, rising edges aligned
rst_n              in    1      clk        Core reset, active low, synchronous
axil_rst_n         in    1      axil_clk   AXI4-Lite reset, active low, synchronous
s_axis_tdata       in    64     clk        Frame beat
s_axis_tvalid      in    1      clk        Beat valid; there is no tready
s_axis_tuser       in    1      clk        First beat of a frame
s_axis_tlast       in    1      clk        Last beat of a frame (beat 591)
m_axis_tdata       out   64     clk        Data beat, or the status beat
m_axis_tvalid      out   1      clk        Beat valid; there is no tready
m_axis_tuser       out   1      clk        First data beat of a frame
m_axis_tlast       out   1      clk        Status beat
s_axil_awaddr      in    8      axil_clk
s_axil_awvalid     in    1      axil_clk
s_axil_awready     out   1      axil_clk
s_axil_wdata       in    32     axil_clk
s_axil_wstrb       in    4      axil_clk
s_axil_wvalid      in    1      axil_clk
s_axil_wready      out   1      axil_clk
s_axil_bresp       out   2      axil_clk
s_axil_bvalid      out   1      axil_clk
s_axil_bready      in    1      axil_clk
s_axil_araddr      in    8      axil_clk
s_axil_arvalid     in    1      axil_clk
s_axil_arready     out   1      axil_clk
s_axil_rdata       out   32     axil_clk
s_axil_rresp       out   2      axil_clk
s_axil_rvalid      out   1      axil_clk
s_axil_rready      in    1      axil_clk
irq                out   1      axil_clk   Level interrupt, high while an enabled cause is set
scan_en            in    1                 Scan shift enable
scan_in            in    8                 Scan chain inputs
scan_out           out   8                 Scan chain outputs
=================  ====  =====  =========  ====================================================

Input stream
------------

A frame is 592 consecutive beats. Beat 0 carries ``s_axis_tuser`` and beat
591 carries ``s_axis_tlast``. Stream bit k of a frame is ``s_axis_tdata[k mod
64]`` of beat k / 64, and row r is stream bits 592r to 592r+591.

A beat with ``s_axis_tvalid`` and ``s_axis_tuser`` high starts a frame. The
start is accepted when ``CTRL.enable`` is 1 and at least 1,184 cycles have
passed since the previous accepted start (or there was none since reset).
Otherwise the frame is rejected, and its beats are ignored up to the next
beat with ``s_axis_tuser``. Beats with ``s_axis_tvalid`` high outside a frame
are ignored.

An accepted frame is aborted, its slot is released and it gives no output,
when any of these happens before its beat 591 is taken:

- a cycle with ``s_axis_tvalid`` low (a gap),
- a beat with ``s_axis_tuser`` high (the beat is discarded and does not start a frame),
- a beat other than 591 with ``s_axis_tlast`` high, or beat 591 with it low.

An aborted frame still counts as accepted for the spacing rule and the frame
sequence number.

Output stream
-------------

If the first beat of an accepted frame is sampled at the port on clock edge
n, ``m_axis_tvalid`` and ``m_axis_tuser`` are high after edge n + 1,770, for
the first data beat. Beats follow on every cycle: data word w of row r is
beat 8r + w, with sent bit 64w + b of the row on ``m_axis_tdata[b]``. Beat
512 is the status beat, with ``m_axis_tlast`` high. The sink cannot stall
the output.

Rows that were not decoded are sent as received. Status beat:

=======  ====================  ===========================================================
Bits     Field                 Meaning
=======  ====================  ===========================================================
0        uncorrectable         The frame still holds rows that could not be decoded
1        late                  Decoding was cut off at the deadline (uncorrectable is also 1)
3:2      failed_level          0 when corrected, else the level that ended the frame (1 to 3)
7:4      zero
14:8     level1_failed_rows    Rows whose level-1 decode failed (0 to 64)
15       zero
22:16    level2_rows           Rows decoded by a committed level-2 decode
23       zero
30:24    level3_rows           Rows decoded by a committed level-3 decode
31       zero
47:32    corrected_bits        Bits located by committed decodes, parity included, less those of undo passes
63:48    sequence              Frame sequence number, counting accepted frames from 0 after rst_n
=======  ====================  ===========================================================

Registers
---------

Byte addresses; every register is 32 bits, and address bits 1:0 are not
decoded. Reads of an unmapped address
return 0 with OKAY, and writes to one are ignored with OKAY.

=======  =================  ======  ==========  ===================================================
Offset   Name               Access  Reset       Fields
=======  =================  ======  ==========  ===================================================
0x00     ID                 RO      0x50520102  [31:8] block identifier and version, [7:0] revision
0x04     CTRL               RW      0x00000006  [0] enable, [2:1] max_level (0 and 1 both mean 1)
0x08     IRQ_STATUS         W1C     0           [0] done, [1] uncorrectable, [2] dropped,
                                                 [3] recovered
0x0C     IRQ_ENABLE         RW      0           Same bits as IRQ_STATUS
0x10     FRAMES_ACCEPTED    RC      0           Accepted frame starts
0x14     FRAMES_DROPPED     RC      0           Rejected starts and aborted frames
0x18     FRAMES_UNCORR      RC      0           Status beats with uncorrectable set
0x1C     ROWS_FAILED        RC      0           Sum of level1_failed_rows over status beats
0x20     BITS_CORRECTED     RC      0           Sum of corrected_bits over status beats
0x24     LAST_STATUS        RO      0           Bits 31:0 of the last status beat sent
=======  =================  ======  ==========  ===================================================

Bits that the table does not name read 0. RC: a read returns the count and
restarts the counter at the clk edge at which it samples it. A write of any
value with any byte strobe set clears the counter too. Counters saturate at
0xFFFFFFFF. Byte strobes apply to CTRL, IRQ_STATUS and IRQ_ENABLE. ``irq`` is
high while ``IRQ_STATUS & IRQ_ENABLE`` is nonzero.

Each interrupt cause and counter changes at a fixed clk edge after the port
edge of its event. In the table the event is sampled on ``s_axis`` at clk
edge n, or the status beat is driven on ``m_axis`` from edge n.

========================================  ========================================  ======
Event                                     Registers that change                     Edge
========================================  ========================================  ======
Start beat of an accepted frame           FRAMES_ACCEPTED                           n + 2
Start beat that is rejected               IRQ_STATUS bit 2 (dropped),               n + 2
                                          FRAMES_DROPPED
Gap or beat that aborts a frame           IRQ_STATUS bit 2 (dropped),               n + 2
                                          FRAMES_DROPPED
Status beat                               IRQ_STATUS bits 0, 1 and 3,               n + 1
                                          FRAMES_UNCORR, ROWS_FAILED,
                                          BITS_CORRECTED, LAST_STATUS
========================================  ========================================  ======

Edge n + 1 of the status beat is the edge at which the sink samples it.
``irq`` changes at the first ``axil_clk`` edge after the clk edge that changes
``IRQ_STATUS & IRQ_ENABLE``, so it follows one or two clk cycles later. A
write to IRQ_STATUS or IRQ_ENABLE therefore shows on ``irq`` at the edge at
which ``s_axil_bvalid`` rises.

Recovered marks a frame that could be corrected only with the outer code. It
is set with done, in the cycle in which the frame's status beat leaves
``m_axis``. The frame is the one whose status beat has uncorrectable (status
bit 0) at 0 and level2_rows (bits 22:16) or level3_rows (bits 30:24)
nonzero, and the registers do not identify it. A row that failed level 1
and a level-1 miscorrection that the outer code found both count. A late or
uncorrectable frame, a frame that level 1 corrected alone, and a dropped or
aborted frame (which sends no status beat) do not set it. Such a page is
close to the limit of the code, and firmware should rewrite it before it
fails. Bit 3 follows the rules of bits 2:0: byte strobe 0 applies to it, an
event wins over a clear in its cycle, and ``rst_n`` clears it, as it clears
bits 2:0.

ID bits 7:0 are the revision of the metal layers. Each bit is set in the
layout by a tie-high and a tie-low cell placed side by side, with the bit
connected to one of them. A metal revision changes a bit by moving that
connection to the other cell, so the base layers stay as they are. Bits 31:8
do not change in a metal revision. The register table gives revision A2:

==========  ========  =========================================================
Revision    ID        Differences
==========  ========  =========================================================
A0          50520100  The tape-out base. IRQ_STATUS and IRQ_ENABLE bit 3 read 0,
                      and writes to them are ignored
A1          50520101  IRQ_STATUS bit 3 (recovered) and IRQ_ENABLE bit 3
A2          50520102  A1's function. A read of a counter restarts it, and an
                      access that did not transfer at the port is not performed
==========  ========  =========================================================

Software tells the revisions apart by ID bits 7:0 and enables recovered only
on A1 or later. On A0 the cause is never set. Firmware reads each counter
once to take its count and restart it. On A0 and A1 a read leaves the
counter as it is, so firmware must clear it by a write after the read, and
an event counted between the read and the write is lost.

The 1,200 MHz speed grade is a layout of its own with revision A2's
function. It behaves as A2 at every port and register, cycle for cycle, and
reads ID 0x50520102. The ID does not tell a grade from another, so the chip
must record which grade it holds, for example in its own ID register.

Requests that meet
------------------

================================================================  ================================================
Case                                                              Outcome
================================================================  ================================================
A write of 1 to an IRQ_STATUS bit in the cycle its event sets it  The bit stays 1: the new event is kept
A counter read, or a clearing write, at the edge it increments    The counter restarts at the increment, so no
                                                                  event is lost. A read returns the count
                                                                  without the increment
A CTRL write while frames are in flight                           Frames in flight keep the max_level sampled at
                                                                  their first beat; enable only gates new starts
A read and a write valid in the same axil_clk cycle               The write is taken first; the read follows and
                                                                  returns the new value
A new access while one is outstanding                             Waits: the slave holds one access at a time
================================================================  ================================================

AXI4-Lite protocol
------------------

The slave takes a write when ``s_axil_awvalid`` and ``s_axil_wvalid`` are
both high, and raises ``s_axil_awready`` and ``s_axil_wready`` together for
that cycle. It takes a read when ``s_axil_arvalid`` is high and
``s_axil_awvalid`` and ``s_axil_wvalid`` are not both high. It holds one
access at a time: the next is taken after the response handshake. A response
is OKAY (0) or SLVERR (2).

The timing of an access is fixed. In the table, V is the ``axil_clk`` edge
at which the idle slave samples the VALID signals of an access high, and R
is the edge of the response handshake.

================================================================  ========================================
Step                                                              ``axil_clk`` edge
================================================================  ========================================
``s_axil_awready`` and ``s_axil_wready``, or ``s_axil_arready``   High from V + 1 to V + 2, for one cycle
Handshake                                                         V + 2
Write to the registers, or read of them                           The clk edge between V + 2 and V + 3
``s_axil_bvalid`` or ``s_axil_rvalid``                            High from V + 3 until R
READY of the next access, VALID high at R                         R + 1
================================================================  ========================================

With ``s_axil_bready`` or ``s_axil_rready`` held high, R is V + 4 and the
slave takes an access every four ``axil_clk`` cycles.

A master may withdraw VALID while READY is high only in reset, where it
drives every VALID low (AMBA AXI and ACE Protocol Specification, section
A3.1.2). The slave therefore takes an access as transferred when, at the
handshake edge, ``s_axil_awvalid`` and ``s_axil_wvalid`` are both high or
``s_axil_arvalid`` is high. An access that did not transfer is not
performed and gets no response, and the slave is idle again at the next
``axil_clk`` edge. This holds whichever reset the master takes.

Resets
------

=====================  ===============  ===========================================================
Reset                  Minimum length   Effect
=====================  ===============  ===========================================================
rst_n low              4 clk cycles     Frames in flight are lost and the output stops at once.
                                        Registers and counters return to reset values. From the
                                        fourth clk edge after the one that first samples
                                        ``rst_n`` low, the slave takes no access until the reset
                                        ends. An access taken earlier in the reset, or whose
                                        request meets the first reset cycle, is not performed
                                        and is answered with SLVERR.
axil_rst_n low         2 axil_clk       The slave returns to idle and drops an outstanding
                       cycles           response. The core, its registers and counters keep
                                        running. An access that transferred at the port before
                                        the second ``axil_clk`` edge that samples ``axil_rst_n``
                                        low has taken effect. An access that did not transfer at
                                        the port, or that transfers at that edge, is not
                                        performed. A counter read that was performed has
                                        restarted the counter, so if the reset drops its
                                        response, the count it returned is lost. ``irq`` is low
                                        from the second ``axil_clk`` edge that samples
                                        ``axil_rst_n`` low, and follows ``IRQ_STATUS &
                                        IRQ_ENABLE`` again from the second edge that samples it
                                        high.
both low               4 clk cycles     Both of the above
=====================  ===============  ===========================================================

Each reset passes through one register at the boundary, so it takes effect
one cycle of its clock after the port samples it low. An access that the
register file performs in the clk cycle before ``rst_n`` reaches it is
answered OKAY, and the reset then returns the registers to their reset
values. The slave's outputs are idle from the second ``axil_clk`` edge that
samples ``axil_rst_n`` low.

A start is accepted from the beat sampled on the second clock edge after the
one that first samples ``rst_n`` high. Beats sampled earlier are ignored and
not counted. The slave raises ``s_axil_awready`` or ``s_axil_arready`` no
earlier than the second ``axil_clk`` edge after both resets are sampled
high. An access presented earlier waits, as AXI4-Lite allows.
