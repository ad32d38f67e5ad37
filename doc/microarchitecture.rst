Puttyroot-ECC microarchitecture
===============================

This page fixes the units of ``puttyroot`` and the signals between them. The
frame format, the decoding rules and the ports are in the Puttyroot-ECC
specification and the Puttyroot-ECC interface description. Every unit is one module in ``rtl/``, clocked by
``clk`` unless noted, with the synchronous active-low reset ``rst_n`` that the
top registers once at the boundary and buffers to every unit.

Conventions
-----------

- A GF(2^10) element is 10 bits in the polynomial basis of alpha, the root of
  x^10 + x^3 + 1. Bit i is the coefficient of alpha^i. ``puttyroot_pkg``
  holds ``gf_mul`` and ``gf_alpha_pow`` for constants.
- A syndrome vector ``[79:0]`` packs the odd syndromes S1, S3, ..., S15, with
  S(2m+1) at bits [10m+9:10m]. S1 is at [9:0] and S15 at [79:70].
- A locator ``[89:0]`` packs lambda_0 to lambda_8, with lambda_k at
  [10k+9:10k].
- Outer error terms ``[39:0]`` pack E9, E11, E13 and E15, with E9 at [9:0].
- Sent bit s of a row (0 to 591) is coefficient c_i with i = 591 - s. Data
  word w of a row holds sent bits 64w to 64w+63, sent bit 64w+b at bit b.
- ``pass_ctx_t`` (12 bits, in the package) travels with every row pass:
  ``undo``, ``level`` (1 to 3), ``tag`` (2 bits), ``slot`` and ``row``.
- The frame tag is the low two bits of the frame sequence number, and the
  slot is its bit 0. Frames N and N+2 share a slot and differ in tag bit 1.
- A pulse is high for one clk cycle. No interface below has backpressure
  unless it has a ready signal.

Data flow
---------

::

  s_axis -> stream_receiver -> row_syndrome -> frame_sequencer <-> syndrome RAMs
                            \-> data_writer -> data banks
  frame_sequencer -> bm_solver -> chien_search -> corrector <-> data banks -> m_axis
                                            \-> frame_sequencer
  frame_sequencer <-> rs_decoder
  axil_slave (axil_clk) <-> ecc_regs <- events of the receiver and the corrector

stream_receiver
---------------

Registers the stream input at the boundary, checks framing and spacing, and
numbers the accepted frames.

=====================  =====  =====================================================
Signal                 Dir    Meaning
=====================  =====  =====================================================
ctrl_enable            in     CTRL.enable
ctrl_max_level[1:0]    in     CTRL.max_level
beat_valid             out    A beat of an accepted frame, beat 0 included
beat_data[63:0]        out    Its data
beat_index[9:0]        out    0 to 591
beat_slot              out    Slot of the frame
beat_tag[1:0]          out    Tag of the frame
frame_start            out    Pulse with beat 0 of an accepted frame
frame_seq[15:0]        out    Sequence number of that frame, valid with frame_start
frame_max_level        out    [1:0], CTRL.max_level sampled for that frame, 1 to 3
frame_received         out    Pulse with beat 591 of an accepted frame
frame_abort            out    Pulse when an accepted frame is aborted
abort_slot, abort_tag  out    The aborted frame
event_accepted         out    Pulse for each accepted first beat
event_rejected         out    Pulse for each rejected first beat
event_aborted          out    Pulse for each aborted frame (equal to frame_abort)
=====================  =====  =====================================================

The beat that aborts a frame is not passed on (beat_valid stays low). The
cycle in which ``frame_start`` is high is ``RX_DELAY`` cycles (1) after the
clock edge that sampled the first beat at the port. ``RX_DELAY`` is a
localparam of the receiver, and the corrector and the sequencer take the
same value as a parameter default, so that the output latency and the
decode deadline are exact.

row_syndrome
------------

Takes the beat stream and gives, for each row, the odd syndromes S1 to S15 of
its 592 received bits. A beat that holds the end of row r and the start of
row r+1 is taken in one cycle.

===============  =====  ===========================================
Signal           Dir    Meaning
===============  =====  ===========================================
beat_*           in     From the receiver
syn_valid        out    Pulse, one per completed row, rows in order
syn_row[5:0]     out
syn_slot         out
syn_tag[1:0]     out
syn_value[79:0]  out    Received syndromes S1 to S15
===============  =====  ===========================================

At most one row completes per cycle. A row whose frame is aborted before its
last beat is never given.

data_writer
-----------

Realigns the 512 data bits of each row into 8 words and writes them into the
slot's banks. Word a = 8 * row + w of a slot is in bank {slot, a[0]} at
address a[8:1].

================  =====  ============================
Signal            Dir    Meaning
================  =====  ============================
beat_*            in     From the receiver
write_valid       out    A word is written this cycle
write_bank[1:0]   out    {slot, word[0]}
write_addr[7:0]   out    {row, word[2:1]}
write_data[63:0]  out
================  =====  ============================

The writer has priority on a bank: the top gives the bank to the writer
whenever ``write_valid`` names it. The corrector sees ``write_valid`` and
``write_bank`` in the same cycle and never counts on a bank access that the
writer takes.

bm_solver
---------

Inversionless Berlekamp-Massey for binary BCH with t = 4, 6 or 8.

===================  =====  ==================================================
Signal               Dir    Meaning
===================  =====  ==================================================
job_valid            in
job_ready            out    A job is taken when both are high
job_syndromes[79:0]  in     Error syndromes; t = 4 reads S1..S7, t = 6 S1..S11
job_ctx              in     pass_ctx_t; ctx.level gives t = 2 * level + 2
locator_valid        out
locator_ready        in     From the Chien search
locator[89:0]        out    lambda_0..lambda_8, any nonzero scale
locator_degree[3:0]  out    L, the length of the shift register (0 to 9)
locator_ctx          out    pass_ctx_t of the job
===================  =====  ==================================================

The solver runs t iterations of one multiply and one add each. For L > t it
may give any locator, since the Chien search then fails the row. One job must
take at most 8 cycles at t = 4, from acceptance to ``locator_valid``, so that
level 1 keeps the Chien search busy.

chien_search
------------

Parameter ``CHIEN_WIDTH`` (56 to 96, default 64). Evaluates the locator at
CHIEN_WIDTH sent positions of the row a cycle, in sent order, in
P = ceil(592 / CHIEN_WIDTH) passes. Position s is a root when
lambda(alpha^-(591 - s)) = 0.

===================  =====  =======================================================================
Signal               Dir    Meaning
===================  =====  =======================================================================
locator_*            in     From the solver
corrector_free[4:0]  in     Free word-mask entries of the corrector
mask_valid           out    A pass that holds at least one root in sent bits 0 to 511
mask_first[9:0]      out    First sent bit of the pass
mask_roots[W-1:0]    out    Bit b is a root at sent bit mask_first + b (bits at or above 512 are 0)
mask_ctx             out    pass_ctx_t
result_valid         out    Pulse at the end of a row, after all its masks
result_ok            out    L <= t and the root count over 0..591 equals L
result_count[9:0]    out    Roots found in sent bits 0 to 591
result_terms[39:0]   out    E_j = sum over roots of alpha^(j * (591 - s)), j = 9, 11, 13, 15
result_ctx           out    pass_ctx_t
===================  =====  =======================================================================

The search starts a row only when ``corrector_free`` minus the masks that it
still holds in its own pipeline is at least 8, and never stalls inside a row.
A row has at most 8 roots, so at most 8 nonzero word masks. Rows may overlap
in the pipeline, so that level 1 takes about ceil(592 / W) cycles a row.

corrector
---------

Holds up to 16 word masks, commits or drops them by row, applies committed
masks by read-modify-write on the data banks in cycles that the writer and
the output leave free, and sends every frame's 512 data beats and its status
beat at the fixed latency.

==================================================================  =====  =================================================================
Signal                                                              Dir    Meaning
==================================================================  =====  =================================================================
mask_*, result_*                                                    in     From the Chien search (result_ok commits)
free_entries[4:0]                                                   out    Entries neither pending nor committed
write_valid, write_bank                                             in     From the data writer
bank_ce[3:0], bank_we[3:0], bank_addr[4][7:0], bank_wdata[4][63:0]  out    Corrector's bank port
bank_rdata[4][63:0]                                                 in     Read data, one cycle after a read
frame_start, frame_seq, beat_slot, beat_tag                         in     From the receiver
frame_abort, abort_slot, abort_tag                                  in     From the receiver
status_valid                                                        in     Pulse: the sequencer's status word for a frame is final
status_slot, status_tag                                             in
status_word[63:0]                                                   in     The status beat
m_axis_*                                                            out    The stream output, registered at the boundary
status_sent                                                         out    Pulse when the status beat leaves, with status_word of that frame
sent_word[63:0]                                                     out
==================================================================  =====  =================================================================

The corrector splits a pass's roots into word masks (one at width 64, two at
56 and 96, three at widths where a pass can span three data words), and
queues only nonzero ones. A row's masks stay pending until its result. Entries of a slot whose
frame was aborted are dropped. Output of a frame starts exactly
OUTPUT_LATENCY cycles after its first beat at the port, and reads word a of
the slot at one word a cycle. The sequencer guarantees that every mask of the
frame is committed or dropped before DECODE_DEADLINE + 64 cycles, and the
corrector applies them before the output starts.

frame_sequencer
---------------

Holds the state of two frame slots, the syndrome RAMs' ports, the row queue,
the level order and the undo passes, and builds the status word.

Syndrome RAM words (address {slot, row}):

==========  ==========================================================================================
RAM         Word
==========  ==========================================================================================
u_syn_ram0  [59:0] received S1, S3, S5, S7, S9, S11 (S1 at [9:0]); [63:60] flags
u_syn_ram1  [19:0] received S13, S15; [59:20] O9, O11, O13, O15 (O9 at [29:20]); [63:60] zero
==========  ==========================================================================================

Row flags: [61:60] flips level (0 none, 1 to 3 the level whose flips are in
the buffer), [62] failed, [63] zero.

For every row, when its syndromes arrive: the word is written with O9..O15
set to the received S9..S15. A row with S1 = S3 = S5 = S7 = 0 is decoded
without a pass. Any other row is queued for a level-1 decode.

A row pass reads the row's two words, forms the job's error syndromes
(level 1: received S1..S7; level 2: S1..S7, S9 + O9, S11 + O11; level 3: also
S13 + O13, S15 + O15) and sends the job. An undo pass of a row whose flips
level is k reruns the level-k decode with ctx.undo set. When a pass's result
arrives, the sequencer writes the row's words again:

- decode at level k, ok: flips level = k, failed = 0, and every outer symbol
  above level k becomes received S_j + E_j (level 1: O9..O15; level 2: O13
  and O15; level 3: none).
- decode at level k, not ok: failed = 1, flips level unchanged (the row's
  undo, if any, has already set it to 0), O unchanged.
- undo: flips level = 0, nothing else changes. An undo result is always ok.

After level 1 (every row arrived and every pass done), if max_level >= 2,
the sequencer streams the 64 rows' O9 and O11 and failed flags to the RS
decoder (level 2), writes back each fix once the decode is done, and queues
each fixed row: an undo pass first if its flips level is nonzero, then a
decode at level 2. Level 3
does the same with O13 and O15 and RS(64,60). The frame is uncorrectable when
an RS decode fails, or when rows are still failed after the last enabled
level. No pass of a frame starts DECODE_DEADLINE cycles or later after its
first beat. A frame that reaches that point undecoded is uncorrectable and
late.

The BM solver and Chien search serve the older frame first and the younger
whenever the older has no pass ready.

rs_decoder
----------

Errors-and-erasures decode of two 64-symbol columns at once, RS(64,56) at
level 2 and RS(64,60) at level 3. Row r is at polynomial position 63 - r.

======================  =====  ========================================================================
Signal                  Dir    Meaning
======================  =====  ========================================================================
start                   in     Pulse; level[1:0] is 2 or 3
level[1:0]              in
column_valid            in     One row a cycle, rows 0 to 63 in order, gaps allowed
column_a[9:0]           in     O9 (level 2) or O13 (level 3)
column_b[9:0]           in     O11 or O15
column_erased           in     The row's failed flag
busy                    out
fix_valid               out    One per listed row, rows in increasing order
fix_row[5:0]            out
fix_a[9:0], fix_b[9:0]  out    Error values to add to the stored symbols (zero where a column has none)
done                    out    Pulse after the last fix
fail                    out    With done: the frame is uncorrectable at this level
======================  =====  ========================================================================

A row is listed when it is erased or either column has an error in it. The
fixes leave while the search runs, before the decoder knows that both
columns decode, so the sequencer holds them in its fix queue until ``done``.
It writes them back when ``done`` comes without ``fail``, and empties the
queue when ``done`` comes with ``fail``, which also ends the frame. A decode
that lists more than 2t rows fails at once, so the queue never holds more
than 8 fixes. The success rule is in the specification.

The decoder builds the column syndromes and the erasure locator as the rows
stream in, one a cycle. Its Berlekamp-Massey solver runs 2t steps, erasure
steps first, one step in two cycles at level 2 and in one cycle at level 3,
and carries Λ(x) T(x) mod x^2t, which is the errata evaluator after the last
step. The search tests 8 rows a cycle at level 2 and 16 at level 3, and a
two-stage pipeline divides each listed row's evaluator by its locator's
derivative. The decode takes at most 100 cycles from ``start`` to ``done`` at
level 2 and 80 at level 3.

ecc_regs and axil_slave
-----------------------

``axil_slave`` runs on ``axil_clk`` and passes each access to ``ecc_regs`` as
a request held for exactly one axil_clk cycle (two clk cycles). ``ecc_regs``
acts on the first clk cycle of the request, and answers with a reply held
for two clk cycles. From revision A2 the request reaches ``ecc_regs`` only if
the VALID registers, which sample the port at the handshake edge, show that
the access transferred. An access that did not transfer gets no request and
no response, and the slave returns to idle at the next edge. ``ecc_regs``
then restarts a counter on its read as on a write.

===================  =====  ===================================================
Signal               Dir    Meaning
===================  =====  ===================================================
request              s->r   High for one axil_clk cycle
request_write        s->r
request_addr[7:0]    s->r
request_wdata[31:0]  s->r
request_wstrb[3:0]   s->r
reply                r->s   High for two clk cycles
reply_rdata[31:0]    r->s
reply_error          r->s   SLVERR
core_reset           r->s   Registered copy of the clk domain's reset, which
                            stops the slave taking accesses
===================  =====  ===================================================

Clock gating
------------

``row_syndrome``, ``bm_solver``, ``chien_search``, ``rs_decoder`` and
``frame_sequencer`` each have an output ``idle``: 1 when no register of the
unit would change on the next clock edge unless an input valid (or start)
is high. The top gives each of them its own ``clock_gate`` with enable
``~idle | <the unit's input valid or start signals> | ~rst_n``, and test
enable ``scan_en``. Other registers are gated by synthesis where they have an
enable.

Wrappers
--------

``sram_256x64`` and ``sram_128x64`` have ``clk``, ``ce``, ``we``, ``addr``,
``wdata`` and ``rdata`` (registered read, one cycle). ``clock_gate`` has
``clk``, ``enable``, ``test_enable`` and ``gated_clk``. Only these three name
kit cells or macros.
