Puttyroot-ECC specification
===========================

Puttyroot-ECC is the hard decoder of one flash channel of a 16-channel SSD
controller. A frame carries 4,096 data bytes in 64 rows. Every row is a
codeword of a binary BCH code over GF(2^10), and the higher syndromes of the
rows form Reed-Solomon (RS) codewords down the frame. A row that has too many
errors for its own code can therefore be decoded again, one level up, once the
outer code has recovered its missing syndromes.

The block is one flat ASAP7 macro, ``puttyroot``, closed at 1,100 MHz at the
slow corner (SS, 0.63 V, 100 C). It takes a frame as 592 beats of 64 bits,
corrects it in a buffer that holds two frames, and sends 512 data beats and a
status beat a fixed 1,770 cycles after the frame's first beat. A frame may
start every 1,184 cycles, which gives 4,096 bytes x 1,100 MHz / 1,184 =
3,805 MB/s of data. Revisions A1 and A2 change the function in the metal
layers alone. A speed grade of revision A2 runs at 1,200 MHz in a layout of
its own with the same outline and pins, and carries 4,153 MB/s (section
Speed grade 1,200 MHz).

The ports, registers, status beat and resets are specified in Puttyroot-ECC
interface, and the units and the signals between them in Puttyroot-ECC
microarchitecture. Figures marked as estimates are still estimates. A figure
that has been measured names its run, which is a bench run or a run in the
table of Runs.

Data flow
---------

The receiver registers each beat at the west edge, checks framing and frame
spacing, and gives each accepted frame one of two slots. As the bits of a row
arrive, the row syndrome unit computes its odd syndromes S1 to S15 and the
data writer stores its 512 data bits as eight words in the slot's two data
banks. The frame sequencer keeps each row's syndromes, outer symbols and
flags in the two syndrome RAMs and queues row passes.

A row pass goes to the BM solver, which gives the error locator, and then to
the Chien search, which evaluates the locator at CHIEN_WIDTH positions a
cycle, counts its roots and forms the row's outer error terms. The corrector
holds the pass's root masks until the row's root count is known, and then
applies them to the data banks by read-modify-write or drops them. At levels
2 and 3 the outer RS decoder reads the outer symbols of all 64 rows and lists
the rows that must be decoded again. At the fixed latency the corrector reads
the frame out of its slot and appends the status beat.

=====================  ======================  ============================================  ======  ======
Unit                   Module                  Function                                      Cells   Plan
=====================  ======================  ============================================  ======  ======
Receiver               stream_receiver         Framing, spacing, slots, boundary registers   570     600
Row syndrome unit      row_syndrome            S1 to S15 of each row from 64-bit beats       4,358   6,000
Data writer            data_writer             Eight data words a row into the banks         527     900
BM solver              bm_solver               Inversionless Berlekamp-Massey, t = 4, 6, 8   7,333   6,000
Chien search           chien_search            Roots, root count and outer error terms       16,307  24,000
Outer RS decoder       rs_decoder              Errors-and-erasures decode of two columns     21,994  5,000
Corrector              corrector               Mask queue, read-modify-write, output         5,592   2,000
Frame sequencer        frame_sequencer         Slots, levels, row queue, undo passes         3,577   1,500
Registers              ecc_regs, axil_slave    Register file, counters, AXI4-Lite slave      1,394   1,500
Top level              puttyroot               Clock gates, reset boundary registers         333
=====================  ======================  ============================================  ======  ======

The cell counts were measured at CHIEN_WIDTH = 64 on commit 6db19ca, by a
synthesis that keeps every unit apart so that cells can be counted by unit
(``make synth-units``, run record place-15). They add up to about 62,000. The
flat netlist is optimized across the units and is smaller (56,504 cells
after synthesis and 59,682 placed in place-15), so the table gives the
shares of the units rather than the size of the block. The Plan column keeps
the estimates that the floorplan was first sized from.

The RS decoder is four times its plan. Its cycle budgets of 100 and 80
cycles need one solver step a cycle at level 3, with 36 GF(2^10)
multipliers, and a search of 8 and 16 rows a cycle for both columns. The
block is therefore about 12,000 cells over the planned 48,000. Release 1.0
sized its core by area to keep the outline inside the limits set for the
planned size, and filled 53% of it at the floorplan (place-15). The planned
size is now the synthesized count (section Floorplan), and the core is sized
at 48% utilization: the die is 207.7 x 129.6 um (26,916 um2, aspect 1.60),
inside the limits of 26,300 to 27,500 um2 and 1.52 to 1.68, and cells, taps
and macros fill 48.01% of the core at the floorplan and 51.3% routed
(place-22, signoff-10).

The Chien search grows with CHIEN_WIDTH (W), which is accepted from 56 to 96
with the frame period unchanged. CHIEN_WIDTH is set to 64 in the RTL. It is
the width that places nearest the planned 48,000 cells, and the decode
schedule (section Schedule) is derived for it, where a pass is one data word:

=======  ==========  ============  ============
W        RTL         Run           Placed cells
=======  ==========  ============  ============
56       2457bd1     place-05      43,503
64       2457bd1     place-01      43,047
80       2457bd1     place-06      48,810
96       2457bd1     place-04      50,830
64       fbbd761     place-15      59,682
80       6b63bcd     place-16      65,732
=======  ==========  ============  ============

Pass p of a row covers sent bits pW to pW + W - 1. At widths 56 to 74, 80
and 96 a pass touches at most two data words, and at 75 to 79 and 81 to 95 a
pass can cover three. The corrector works out the worst case from
CHIEN_WIDTH and splits a pass's roots into at most that many word masks: one
at 64, two at 56, 80 and 96, and three at 88.

=====================  ===============  ===============  =======================================================
Instance               Macro            Size (um)        Contents
=====================  ===============  ===============  =======================================================
u_data_bank0 to 3      fakeram_256x64   16.72 x 42.0     Slot A in banks 0 and 1, slot B in banks 2 and 3
u_syn_ram0             fakeram7_128x64  16.72 x 21.6     Received S1 to S11 and the row flags, two slots
u_syn_ram1             fakeram7_128x64  16.72 x 21.6     Received S13, S15 and O9, O11, O13, O15, two slots
=====================  ===============  ===============  =======================================================

The word layouts are given in Puttyroot-ECC microarchitecture. Word a =
8 x row + w of a slot lies in the slot's bank a[0], so consecutive words
alternate banks. The kit's behavioural model of fakeram_256x64 ORs each write
into the old word, which would lose every flip from 1 to 0, and the kit has no
model of fakeram7_128x64. The project therefore simulates both macros with
its own overwrite models and never compiles the kit's.

Code
----

Field and rows
~~~~~~~~~~~~~~

All arithmetic is in GF(2^10) with the primitive polynomial x^10 + x^3 + 1.
α is its root, and an element is held as 10 bits in the polynomial basis,
with bit i the coefficient of α^i. Addition is XOR.

A row is the 592 coefficients c_591 to c_0 of its polynomial c(x), sent with
c_591 first, so sent bit s (0 to 591) of a row is c_i with i = 591 - s. Row r
of a frame is stream bits 592r to 592r + 591, and stream bit k is
``s_axis_tdata[k mod 64]`` of beat k / 64 (rounded down). Rows therefore start
at bit 0, 16, 32 or 48 of a beat, and one beat can hold the end of one row and
the start of the next.

Sent bits 0 to 511 of a row (c_591 to c_80) are data. Data word w of a row
(0 to 7) holds sent bits 64w to 64w + 63, with sent bit 64w + b on bit b.
Sent bits 512 to 591 (c_79 to c_0) hold parity and zero padding.

The row syndromes are S_j = Σ c_i α^(ij). Only the odd ones, S1, S3, ... S15,
are computed in hardware, because S_2j = S_j^2 for a binary row.

Row codes and encoder
~~~~~~~~~~~~~~~~~~~~~

=========  ==============  ==============  ===================================================
Rows       Parity          Zero            The parity sets
=========  ==============  ==============  ===================================================
0 to 55    c_39 to c_0     c_79 to c_40    S1 = S3 = S5 = S7 = 0
56 to 59   c_59 to c_0     c_79 to c_60    S1 to S7 = 0, and S9, S11 to their targets
60 to 63   c_79 to c_0     none            S1 to S7 = 0, and S9, S11, S13, S15 to their targets
=========  ==============  ==============  ===================================================

The parity maps are invertible because the cyclotomic cosets of 1, 3, ... 15
modulo 1023 are distinct and have 10 members each, so the generator
polynomials for 4, 6 and 8 errors have degree 40, 60 and 80.

Row r is at position p = 63 - r of the outer codes, with locator X = α^p. For
j = 9 and 11, the column polynomial C_j(x) = Σ_r S_j(row r) x^(63 - r) is a
narrow-sense RS(64,56) codeword (roots α^1 to α^8) with its parity symbols in
rows 56 to 63. For j = 13 and 15, C_j(x) is a narrow-sense RS(64,60) codeword
(roots α^1 to α^4) with its parity symbols in rows 60 to 63.

The model owns the encoder. It solves rows 0 to 55 from their data, which
fixes their S9 to S15. The RS(64,56) parity of columns 9 and 11 then gives the
S9 and S11 targets of rows 56 to 63, and rows 56 to 59 are solved next. Their
S13 and S15 are information symbols of the RS(64,60) columns, whose parity
gives the targets of rows 60 to 63, which are solved last.

Decoding
--------

Row decode
~~~~~~~~~~

A row decode at level k corrects up to t = 2k + 2 errors (4, 6 or 8). It uses
the row's received syndromes and its stored outer symbols O9 to O15:

=======  ====  =====================================================
Level    t     Error syndromes
=======  ====  =====================================================
1        4     S1, S3, S5, S7
2        6     S1, S3, S5, S7, S9 + O9, S11 + O11
3        8     S1, S3, S5, S7, S9 + O9, S11 + O11, S13 + O13, S15 + O15
=======  ====  =====================================================

Berlekamp-Massey over the 2t syndromes, with the even ones as squares, gives
the locator Λ and its length L. The decode is OK when L ≤ t and the number of
sent positions s in 0 to 591 with Λ(α^-(591 - s)) = 0 equals L. When L ≤ t the
locator is unique up to scale, so every correct Berlekamp-Massey variant gives
the same result. An OK decode flips the bits at its roots. Only data bits
(sent bits 0 to 511) are written back, but roots among the parity bits count.
The decode's outer error terms are E_j = Σ α^(j (591 - s)) over its roots, for
j = 9, 11, 13 and 15.

Level 1
~~~~~~~

When a row's syndromes arrive, its outer symbols are set to the received
values (O_j = S_j for j = 9, 11, 13, 15). A row with S1 = S3 = S5 = S7 = 0
needs no pass. Every other row gets a level-1 decode. After an OK decode, all
four outer symbols become O_j = S_j + E_j and the row's flips level is 1. A
row whose decode is not OK is marked failed, and it is an erasure for level 2.

Outer RS decode
~~~~~~~~~~~~~~~

Level 2 decodes the columns O9 and O11 as RS(64,56) (2t = 8), and level 3
decodes O13 and O15 as RS(64,60) (2t = 4). The erasures F are the rows that
are failed, and f is their number. If f > 2t the decode fails. Otherwise each
column is decoded as follows:

1. Syndromes T_m = C(α^m) for m = 1 to 2t, and T(x) = Σ T_m x^(m - 1).
2. Erasure locator Γ(x), the product of (1 + X x) over the rows in F.
3. Forney syndromes Ξ(x) = Γ(x) T(x) mod x^2t.
4. Berlekamp-Massey on the 2t - f coefficients Ξ_f to Ξ_(2t - 1) gives σ with
   length L_s.
5. The column decodes when 2 L_s ≤ 2t - f and the errata locator Ψ = σ Γ has
   exactly L_s + f distinct roots among the 64 positions. X is a root when
   Ψ(X^-1) = 0.
6. Each root X has the error value e(X) = Ω(X^-1) / Ψ'(X^-1), with
   Ω(x) = T(x) Ψ(x) mod x^2t (Forney, narrow sense, b = 1).

A row is listed when it is erased or is a root of σ in either column. Its fix
in each column is that column's error value, or 0 where the row is not a root
of Ψ, and its stored symbol becomes O + e. If either column fails, the RS
decode fails and the frame ends as uncorrectable at this level.

Passes at levels 2 and 3
~~~~~~~~~~~~~~~~~~~~~~~~

The listed rows are then taken in increasing row order. If a row's flips
level is nonzero, an undo pass comes first. It reruns the decode of the level
whose flips are in the buffer, with that level's error syndromes, so it flips
the same bits again and the row returns to its received data. An undo pass
writes no outer symbol and no flag except flips level = 0. A level-k decode
follows. After an OK level-k decode, the row's flips level is k, it is no
longer failed, and the outer symbols above level k become O_j = S_j + E_j
(O13 and O15 at level 2, none at level 3). A decode that is not OK leaves the
row failed.

The undo must rerun the recorded level rather than level 1, because a row
that level 2 miscorrected holds level-2 flips when level 3 lists it. Its
level-2 syndromes are still those of the first level-2 decode, because
nothing writes O9 or O11 after the level-2 fix.

End of a frame
~~~~~~~~~~~~~~

``CTRL.max_level``, sampled at the frame's first beat, gives the last enabled
level (0 and 1 both mean 1). The RS decode runs at every enabled level above
1, even when no row is failed, to find rows that a lower level miscorrected.
After the passes of level k, the frame is:

- corrected, if no row is failed and k is the last enabled level,
- uncorrectable with failed_level k, if rows are still failed and k is the
  last enabled level,
- passed on to level k + 1 otherwise.

A frame also ends as uncorrectable with failed_level k when its level-k RS
decode fails. Unless the frame was cut off at the decode deadline, a failed
row leaves the buffer holding its received data, because its flips were
never committed or have been undone.

The output of a frame is its 512 data words after all committed flips, data
word w of row r at beat 8r + w, followed by the status beat. The status
beat's layout is in Puttyroot-ECC interface, section Output stream. Its
counts follow these rules:

=====================  ==============================================================
Field                  Count
=====================  ==============================================================
level1_failed_rows     Rows whose level-1 decode was not OK
level2_rows            Rows with an OK level-2 decode
level3_rows            Rows with an OK level-3 decode
corrected_bits         Root counts of all OK decodes, parity positions included, less
                       the root counts of all undo passes
sequence               Accepted frames, counted from 0 after ``rst_n``
=====================  ==============================================================

Decode deadline
~~~~~~~~~~~~~~~

No row pass of a frame starts 1,620 cycles or later after its first beat. A
pass starts when the BM solver takes its job. A frame that is still working
then (in level 1, waiting for its RS decode or in it, or with listed rows
left) is cut off. Passes that have not started are dropped, a pass that has
started finishes and its flips and counts are kept, the fixes of an RS decode
still running are dropped, and the status reports uncorrectable and late,
with failed_level the level that was cut off. A frame is in level k until
every pass of level k has finished, so a frame cut off while its last level-1
pass runs has failed_level 1. A frame whose last pass of its last level has
started loses no work, ends as if there were no deadline and does not report
late.

A row whose undo pass ran but whose decode pass was dropped holds its
received data, and a listed row whose undo pass did not start keeps the flips
of its earlier decode. The counts of the status beat cover only the decodes
and undo passes that ran, so a row whose level-1 pass was dropped is not in
level1_failed_rows. The untimed model never predicts late, and the schedule
below shows that no frame reaches the deadline. Puttyroot-ECC testbench,
section Decode deadline bench, drives each cut-off by moving a frame's age.

Schedule
--------

All cycles in this section count from the frame's first beat at the port,
at the built width W = 64, where a pass is one data word.

Passes a frame needs
~~~~~~~~~~~~~~~~~~~~

Level 1 decodes every row that has a nonzero S1, S3, S5 or S7, so it needs
at most 64 passes. At levels 2 and 3 every listed row costs one pass, or two
when it holds flips and needs an undo first. An erased row holds no flips,
because its decode failed or was undone. Each column decodes only when
2e + f ≤ 2t, where e is its own errors, so a level lists at most f + e_a + e_b
rows, e_a and e_b being the errors of its two columns, and needs at most

  f + 2 (e_a + e_b) ≤ f + 2 (2t - f) = 4t - f

passes. The two columns decode apart, and a row whose miscorrection leaves
one outer symbol right is an error in one column only (Puttyroot-ECC design
review, row S3), so the columns' errors can lie in different rows. The most
is 4t with no erasure, 16 passes at level 2 and 8 at level 3, whatever the
frame holds. The schedule takes both for every frame.

A correctable frame needs fewer at level 3. The miscorrected error word of a
row (its true errors plus the wrong flips) has S1 to S2t zero at the level
that miscorrected it, because the even syndromes are squares of the odd
ones. After a level-2 miscorrection S13 cannot be zero as well, since S1 to
S14 zero needs at least 15 bits and the word has at most 8 + 6. Column O13
therefore lists every row that level 2 miscorrected, and every erasure, so
2m + f ≤ 4 for the m miscorrected rows and the f erasures, and level 3 needs
at most f + 2m ≤ 4 passes. A level-1 miscorrection that leaves both O9 and
O11 right needs S1 to S12 zero, at least 13 bits, which only a row with 9 or
more errors can give, and such a row is not correctable. The same argument
gives the split of level 2: a row with 5 or 6 errors can leave only O11
right, and leaving O9 right needs 7 or 8 errors.

============================  ==========  ==========  =============================================
Frame                         Level 2     Level 3     Example
============================  ==========  ==========  =============================================
Any frame                     16          8           Rows of 9 errors that level 2 miscorrects,
                                                      listed by different level-3 columns
                                                      (``test=miscorrect``, 8 and 8 passes)
Correctable frame             16          4           4 rows listed by O9 only and 4 by O11 only at
                                                      level 2, 4 erasures at level 3
                                                      (``test=miscorrect``)
Worst level-1 frame           8           4           Every row with errors in one bank, 8 rows
                                                      failing level 1 and 4 of them level 2
                                                      (``test=workload``)
============================  ==========  ==========  =============================================

Figures
~~~~~~~

The worst level-1 frame has errors in every row, with every level-1 flip in
data words 0, 2, 4 and 6, so that all of them fall in the slot's even bank.
Its level 1 is the longest, and the schedule gives every frame that level 1
together with the 16 and 8 passes of any frame, although no frame needs all
of them. The schedule rests on these figures:

=====================================  =========================================  ======================
Item                                   Value                                      Measured (schedule-01)
=====================================  =========================================  ======================
Search passes a row, P = ⌈592 / 64⌉    10, one a cycle
BM solver, cycles a job                6 at t = 4, 10 at t = 6 and 12 at t = 8    6, 8 and 10
Read-modify-write                      2 bank cycles a word mask
Word masks of a row                    At most 4 at level 1 (4 roots), and at
                                       most 4 in each bank at levels 2 and 3
                                       (one word a pass)
Corrector's mask pool                  16 entries shared by both slots, 3
                                       read-modify-writes in flight on any
                                       banks. The search starts a row only with
                                       8 entries free, so a frame's level-1
                                       rows hold at most 12.
Writer's share of a bank during input  4 of every 9.25 cycles, so a mask on that
                                       bank takes up to 2 x 9.25 / 5.25 = 3.5
                                       cycles
First level-1 job                      Cycle 20                                   Cycle 19
Fill of a level                        20 cycles for the first solve and the      20
                                       last result
Pass interval at levels 2 and 3        10 and 12 cycles (section Level 1 and the  10 and 10
                                       banks)
RS decode grant                        2 cycles from the end of level 1, and 3    2 and 3
                                       from the last level-2 result, to start
RS decode, both columns                100 cycles at level 2 and 80 at level 3,   98 and 80
                                       from start to done, when the column
                                       streams without a gap
Fix write-back                         One syndrome RAM write a listed row, at    8 and 4
                                       most 8 and 4. A fix is written as its
                                       row's pass is read, so the writes lie
                                       among the level's passes.
Job prefetch                           The sequencer holds the next two jobs, so
                                       a frame's passes of one level follow each
                                       other without a gap
=====================================  =========================================  ======================

The measured column is the worst of 176 frames in the 11 runs of the
schedule bench (run schedule-01, Puttyroot-ECC testbench, section Decode
schedule bench), on stress sequences of the heaviest frames that the
directed rows allow, one every 1,184 cycles. No estimate was low. These
sequences do not reach the bound's conditions: an older frame's last level-3
pass started by cycle 1,194, only 10 cycles into the younger frame's input,
so the column gaps, the level-3 pool waits and the younger frame's pass at
level 3 were never seen above 0 and stay in the bound as derived.

The RS decoder forms the column syndromes and keeps the erased rows' locators
while the column streams in, one row a cycle, in cycles 2 to 65 after its
start. Its
Berlekamp-Massey solver then runs 2t steps, erasure steps first, and carries
Λ(x) T(x) mod x^2t along, which is Ω(x) after the last step. A step takes two
cycles at level 2 and one at level 3. The search tests 8 rows a cycle at
level 2 and 16 at level 3, and picks the listed rows in increasing order,
one a cycle, into a two-stage division, so that the fixes leave while the
search runs. The frame sequencer holds them until done and drops them when
the decode fails. In the worst case, with all listed rows in one search
block, done comes 100 cycles after start at level 2 and 80 at level 3, with
no cycle to spare. These counts run from the cycle in which start is high to
the cycle in which done is high, and they count the decoder of the previous
RTL freeze as 232 and 168.

Level 1 and the banks
~~~~~~~~~~~~~~~~~~~~~

A row arrives every 592 / 64 = 9.25 cycles, and the data writer stores its 8
words, 4 in each bank, taking 4 cycles of the even bank. The corrector can
use the other 5.25 cycles, and a row's 4 masks need 8 of them, so during
input level 1 can write a row only every 8 x 9.25 / 5.25 = 14.1 cycles, and
from the first masks near cycle 36 to cycle 592 it writes at most
⌊556 / 14.1⌋ = 39 rows. After input a row takes max(P, 8) = 10 cycles, the
longer of the search and the row's 8 bank cycles. A frame alone therefore
ends level 1 by 592 + 25 x 10 + 15 = 857, where the last 15 cycles are the
last row's search pipeline and writes. The schedule bench found level 1
ending by 592 + 10 R + 15, R being the level-1 results written after cycle
591, with no cycle to spare (607, run schedule-01). After input a row's
search started up to 15 cycles after the one before, where it waited for
room in the mask pool.

At levels 2 and 3 a pass takes the longest of P, the solver's time and the
row's writes in one bank (8 cycles), 10 cycles at level 2 and 12 at level 3.
A level's n passes take n intervals and the fill, and its last pass starts
12 + (n - 1) intervals after the level starts. An undo pass reruns a lower
level's decode, with fewer roots and a shorter solve, so it takes no longer
than a decode pass of the level that lists the row.

Sharing between frames
~~~~~~~~~~~~~~~~~~~~~~

The BM solver and the Chien search serve both frames in flight. The older
frame has priority, and the younger frame's rows use them whenever the older
frame has no pass ready. A pass that has started is not preempted. Frame N+1
starts at cycle 1,184 of frame N, so the bound below follows frame N+1 with
frame N as the older frame and frame N+2 as the younger.

The older frame's level 1 ended before frame N+1 started, so the work it can
still put on the search is its level-2 and level-3 passes (16 x 10 + 20 and
8 x 12 + 20, 296 cycles) and the waits of its level-3 passes for room in the
mask pool, which holds at most 12 of frame N+1's level-1 masks on a bank
that the writer shares, 12 x 3.5 = 42 cycles. Its level-2 passes started
before cycle 1,184 and run without a gap, so frame N+1 adds no mask while
they run. That is 338 cycles of search time from frame N+1's first job at
cycle 20.

During its input frame N+1 writes at most 39 rows, paced by the bank, and
the search has 572 - 338 = 234 cycles left for it, 23 rows at 10 cycles. The
corrector keeps up with 23 rows (92 masks at 3.5 cycles), so at most 41 rows
remain after input, and level 1 ends by 592 + 41 x 10 + 15 = 1,017. This is
before cycle 1,184, when frame N+2 starts, so frame N+1's own passes meet
only frame N+2 and the bound does not grow from frame to frame.

==================================================  =========  =====================================
Step                                                Cycle      Reason
==================================================  =========  =====================================
Level 1 ends, after the older frame's work          1,017      41 rows after input
Level-2 RS decode done                              1,119      2 cycles of grant and 100 cycles,
                                                               frame N+2 not yet started
Level-2 passes done                                 1,307      8 fix writes and 16 x 10 + 20,
                                                               without a gap
Level-3 RS decode done                              1,405      3 cycles of grant, 80 cycles and 15
                                                               gaps for frame N+2's syndrome and
                                                               symbol writes
Last level-3 pass starts                            1,505      4 fix writes and 12 + 7 x 12
Mask pool waits at level 3                          1,547      Frame N+2's 12 masks at 3.5 cycles
One frame N+2 pass at level 3's start               1,567      A pass of about 20 cycles
Deadline                                            1,620      53 cycles of margin
==================================================  =========  =====================================

The schedule bench holds every frame to each row (run schedule-01). The
latest frame of its runs ended level 1 at cycle 811, had its level-2 RS
decode done at 910 and its level-2 passes at 1,089, its level-3 RS decode
done at 1,170, and started its last level-3 pass at 1,194. With the measured
solver times, first job and level-3 interval in place of the estimates, the
same chain gives 1,533, 87 cycles inside the deadline.

Frame N+2 cannot delay frame N+1's level 2, because frame N+1's level-2
passes run without a gap from before cycle 1,184, and frame N+2's first
rows wait for them. The bound is pessimistic. It gives one frame the worst
level 1 and the most passes of any frame, adds every level-3 pass of the
older frame to the younger frame's level 1, and counts every pool wait and
syndrome RAM conflict at its largest.

Latency and deadline
~~~~~~~~~~~~~~~~~~~~

The deadline sits at 1,620 cycles, 53 above the bound, so no frame reaches
it. It exists so that no frame can move the output, whatever it holds, and
the output latency of 1,770 cycles follows from it. A pass that starts just
before cycle 1,620 may wait for room in the mask pool (8 masks at 3.5
cycles, 28) and gives its result within 64 cycles (at most 12 cycles of
solver, 10 search passes and the search pipeline). The pool then holds at
most 16 masks, 8 of the frame and 8 of the younger frame, which take at
most 8 x 3.5 + 8 x 2 = 44 cycles, so the buffer is final by cycle 1,756.
Reading takes 4 cycles from the bank to the port, and the first output beat
leaves at cycle 1,770, 10 cycles inside the limit of 1,780. The status beat
leaves at cycle 2,282, and the slot is next written by frame N+2, no earlier
than cycle 2,368.

The plan had a deadline of 1,500 cycles and an output latency of 1,600.
Both moved, first to 1,600 and 1,700 for the RS decoder as first built
(Puttyroot-ECC design review, row S4), and then to 1,620 and 1,770 for the
passes of frames whose columns list different rows and for the waits in the
mask pool (rows S3 and T1).

Clocks, resets and test
-----------------------

Clocks
~~~~~~

==========  ==========================  ========================================================
Clock       Period                      Source
==========  ==========================  ========================================================
clk         909 ps (1,100 MHz)          The chip's clock generator
axil_clk    1,818 ps (550 MHz)          clk divided by two in the chip's clock generator, with
                                        rising edges aligned to clk
==========  ==========================  ========================================================

In scan shift both clocks run at 5.0 ns (200 MHz). Because axil_clk is
divided from clk with aligned rising edges, the two are related clocks. The
constraints declare each on its own port and time every path between them as
a single-cycle path of one clk period, so no crossing needs a synchronizer
and none is used. The chip may skew the two clock ports by up to 40 ps at the
block boundary, so paths between the clocks carry 40 ps more uncertainty than
the clocks' own, in both directions (70 ps for setup and 48 ps for hold).

The AXI4-Lite slave passes each access to the register file as a request that
is high for one axil_clk cycle, which is two clk cycles. The register file
acts in the first clk cycle of the request only. Its reply is held for two
clk cycles, so that one axil_clk edge samples it, whichever clk edge it
starts on. Both are return-to-zero pulses. A toggle handshake is not used,
because a reset of one domain alone would leave its two ends unequal and
replay the last access.

Resets
~~~~~~

Both resets are synchronous and active low. The top registers ``rst_n`` once
on clk and ``axil_rst_n`` once on axil_clk at the boundary, and buffers each
to its domain. The register file sends the slave a registered copy of the
core reset (``core_reset``), which stops the slave taking accesses. What each
reset does at the ports, and when the first transfer after it is taken, is
given in Puttyroot-ECC interface, section Resets. The minimum lengths follow
from this pipeline:

=================  ================  ===========================================================
Reset              Minimum length    Reason
=================  ================  ===========================================================
``rst_n`` alone    4 clk cycles      One cycle for the boundary register. The slave samples
                                     ``core_reset`` only on axil_clk edges, every second clk
                                     edge, and a request that it sent before it saw the reset
                                     lasts two clk cycles. Four cycles let the slave see the
                                     reset and let that request end while the register file is
                                     still in reset, so it is never taken as a new access.
``axil_rst_n``     2 axil_clk        One cycle for the boundary register and one for the slave.
alone              cycles            A reply of two clk cycles that the register file may still
                                     be sending ends within the reset, so the slave never takes
                                     it for the response of a later access.
Both               4 clk cycles      Equal to 2 axil_clk cycles, so each reason above holds.
=================  ================  ===========================================================

The clock-gate enables include the reset, so that gated registers see it.

Clock gating
~~~~~~~~~~~~

The row syndrome unit, BM solver, Chien search, RS decoder and frame
sequencer each have their own clock gate, an ICG cell behind the
``clock_gate`` wrapper. Its enable is high while the unit is busy, while one
of its input valid or start signals is high, and during reset. Its test
enable is ``scan_en``, so that every flip-flop is clocked in scan shift.
Synthesis adds gates for register banks that have an enable.

Scan
~~~~

Every flip-flop is a scan flip-flop. ASAP7's scan flip-flops have no
asynchronous reset, which is why both resets are synchronous. The flip-flops
form eight chains, from ``scan_in[i]`` to ``scan_out[i]``, which are stitched
by placement after global placement and balanced in length. Once the clock
tree is built, each chain keeps its flip-flops, ports and length but is put
in the tree's order: flip-flops on one leaf net of the tree follow one
another, and the chain goes on to a nearby leaf net that is not clocked
later, so that a shift path launches and captures on one leaf where it can
(run record hold-01). The block has
about 10,000 flip-flops (estimate), so a chain holds about 1,250 and loads in
6.3 us at 200 MHz. The axil_clk flip-flops begin one chain. Where that
chain passes to the clk flip-flops, a lockup latch clocked by axil_clk holds
the last axil_clk bit for half a cycle, so that skew between the clocks in
shift cannot break hold. The SRAMs
are not in the chains. ``scan_en`` is held low in functional mode, and the
functional constraints set it to 0.

Physical design
---------------

Floorplan
~~~~~~~~~

The die is a rectangle of 1.6:1, long from west to east, at 48% utilization,
where utilization counts standard cells, taps and macros over the core area.
The floorplan was first planned for about 48,000 cells. The RS decoder's
cycle budgets need one solver step a cycle at level 3 and a search of 8 and
16 rows a cycle, and took the decoder from its planned 5,000 cells to about
22,000 (Puttyroot-ECC design review, rows S4 and S5). The planned size is
therefore the synthesized count of the frozen RTL, 56,498 cells, which place
as about 60,000. The core is sized from the netlist that the floorplan reads,
after the flip-flops have become scan flip-flops:

================================================  ======================
Item                                              Area (um^2)
================================================  ======================
56,498 cells after synthesis, with scan flops     8,601
4 x fakeram_256x64, 16.72 x 42.0 um               2,809
2 x fakeram7_128x64, 16.72 x 21.6 um              722
Taps in 464 rows                                  96
Total                                             12,228
Core at 48%, 12,228 / 0.48                        25,475
================================================  ======================

The floorplan script computes this table, lays out the rows, macros and taps,
counts the taps again and repeats until the share is within 0.05 points. It
settles on a core of 203.36 x 125.28 um in 464 rows (25,477 um^2, 48.00%),
and a margin of 2.16 um gives a die of 207.68 x 129.60 um (26,916 um^2,
aspect 1.60), inside the specification's limits of 26,300 to 27,500 um^2 and
1.52 to 1.68. The floorplan check fails where utilization at the floorplan
is more than half a point from 48%. The core of release 1.0, sized by area to
22,930 um^2, was 53.3% full. The clock trees and hold repair add about 3
points: routed, cells, taps and macros fill 51.3% of the core in revision
A0 (signoff-10, spares included), 51.0% in release 1.3, 52.1% in release 1.2
and 57.8% in release 1.0.

From revision A0 on, the outline is held: ``core_size`` in the flow's
settings gives the floorplan release 1.3's core, because the chip's
floorplan reserves the macro's outline for every revision, and the
floorplan stops if that core misses 48% by more than 0.05 points. The
revision field's cells added 3.3 um^2 of cells, which the sizing would have
met with one site more (26,923 um^2). The held core is 48.01% full at the
floorplan.

All six macros stand along the north edge, in R0 or MY only, and all but the
lower syndrome RAM are flush with the core edge. A macro's pins are all on
one side edge (on M4), west in R0 and east in MY, and each pin edge faces its
own channel of about 10 um that opens to the south. The two syndrome RAMs are
stacked in R0 into one column of 45.36 um, with a gap of 2.16 um (eight rows)
between them. The gap keeps the upper RAM's lowest M4 pins 72 nm or more from
the lower RAM's M4 obstruction, as the spacing rule needs, and keeps both
RAMs' pins on the M4 tracks. The column's west edge is at 20% of the core
width (40.7 um from the core edge), and its pins face a channel on its west
side. The four data banks follow as two back-to-back pairs, slot A and then
slot B. In each pair the west bank is in R0 and the east bank in MY, so the
pins face outward.

=================================================  ==============
Item on the north edge                             Width (um)
=================================================  ==============
Syndrome column and its channel, 16.72 + 10        26.7
Slot A pair, 10 + 2 x 16.72 + 10                   53.4
Slot B pair, 10 + 2 x 16.72 + 10                   53.4
Total                                              133.6
=================================================  ==============

With the syndrome column's channel starting at 30.7 um, the row ends at about
164 um and leaves about 39 um at the east end. A channel of 10 um holds about
270 vertical tracks on M3, 200 on M5 and 150 on M7. The syndrome column has
276 signal pins and a data bank 139, so even the busiest channel uses under
half of its vertical tracks and leaves room for the grid and for the hold
buffers that the SRAM inputs need. Placement keeps the channels free of
logic, and only those buffers go there.

The logic lies in the band below the macros. Placement puts the Chien search
in the south-west, the BM solver along the west edge, the row syndrome unit
in the north-west corner beside the syndrome column (in release 1.3 the
solver stood there and the row syndrome unit in the west centre), the
sequencer in the west centre, the corrector in the centre and the RS decoder
in the east third, up to the north edge east of the macro row. Stream input pins are on
the west edge and output pins on the east edge. AXI4-Lite, ``irq``, clocks,
resets and scan are on the south edge. The north edge has no pins. Scripts
find macros, pins and regions by query, so pins, channels and the SRAM grid
follow the outline and the macros without edits.

Where the larger core's area goes
.................................

The core grew by 2,547 um^2, 10.4 um in width and 6.5 um (24 rows) in
height. In the closure of release 1.0 (signoff-06) the only crowded region
was the Chien array: its locator broadcast, its XOR trees and its result
buses back to the syndrome column filled M4 to M7 to 80 to 90% of their
tracks over an oval of about 40 x 50 um in the south-west, while the rest of
the die stayed under half. The worst setup endpoints were the syndrome RAMs'
address and data inputs, driven from the sequencer in the west centre, and
the bulk of every unit had more than 200 ps of slack. Three ways of using
the area were laid out to detailed routing (run record place-17):

- Moving the syndrome column east to 23.5% of the width, so that the whole
  gain in width lies west of the macro row, over the Chien array and BM
  solver. The sequencer's paths into the syndrome RAMs then lost 56 ps and
  ended at +7 ps, and the Chien array stayed as crowded.
- Moving the column west to 17%. The BM solver and the Chien array had less
  room beside the column, and the tiles of 2.7 um over 70% of the upper
  layers' tracks rose to 109 (112 by the map below), against 78 in the
  layout that was kept.
- Keeping the column at 20% and lowering the placement density from 0.60 to
  0.52, so that the Chien array spreads over more of the area. The tiles
  over 70% fell to 47, but setup lost about 15 ps, and three SRAM
  clock buffers came to share one feed net of the clock tree, whose slew then
  broke the 60 ps limit.

The column therefore stays at 20%, with the density at 0.60, and the added
area spreads evenly under the macros and at the east end. The Chien array
routes with no overflow and no router marker, with 83% of the upper layers'
tracks in use at its peak and 78 tiles over 70%, as in release 1.0 (78 tiles,
90% at the peak).

Maps of the routed layout
.........................

Two make targets map a routed layout from its DEF, read into OpenROAD's
database, and ``make signoff`` runs both on the final layout. ``make congestion-map`` divides the die into tiles of 2.7 um from
its lower left corner and gives each tile's track use on M2 to M7, which is
the signal wire length on the layer in the tile over the length of the
layer's tracks in it. A tile is hot when its busiest layer of M4 to M7 uses
more than 70% of its tracks. ``make unit-map`` colours the cells by unit. A
register keeps its unit's instance name (``u_chien_search`` and so on), and
a cell that drives a clock net belongs to the clock tree. Every other cell
takes the unit that most of its neighbours on nets of up to 40 cells have,
in rounds, until no cell changes or after 12 rounds, and a tie goes to the
nearest of the tied neighbours. Both targets write a text report, with the
key to the colours, and a PNG into ``build/puttyroot/layout/maps``. To map
another layout, such as the leakage-recovered one, you set ``MAP_DEF``
(``make congestion-map MAP_DEF=build/puttyroot_eco/layout/final.def``), and
the maps go into a ``maps`` folder beside it. A missing or unreadable DEF, a
layout with an unrouted net of two or more terminals (congestion map) or an
unplaced cell (unit map) stops the target with an error, and no map is left
behind.

.. figure:: layout.png

   The routed layout of revision A0 (run signoff-10, commit 90cab6b): the
   two syndrome RAMs stacked at 20% of the width and the four data banks in
   two back-to-back pairs along the north edge, with their hatched pin
   channels, the stream input on the west edge and the output on the east.
   The spare cells and the revision field's tie cells are drawn in magenta.
   Power straps and signal wires are hidden. The leakage-recovered level
   has the same placement and wires. Drawn by ``make picture``.

.. figure:: congestion_map.png

   Track use of the release layout (signoff-10), by 2.7 um tile, for the busiest
   layer of M2 and M3 (left) and of M4 to M7 (right), with the macros
   outlined. Orange and red tiles are hot. Drawn by ``make congestion-map``.

.. figure:: unit_map.png

   Cells of the release layout (signoff-10) by unit, each 1.08 um square in the
   colour of the unit with the most cell area in it. Drawn by
   ``make unit-map``.

In the release layout the upper layers are crowded only over the Chien
array. Its 75 hot tiles (62 in release 1.3, 78 in release 1.2) all lie
between x = 48.6 and 89.1 um and y = 10.8 and 45.9 um, inside the span of
the Chien search's cells, and no spare cell stands in that region; the peak
is 90.4% of the M7 tracks in the tile at (70.2, 32.4) um. The die as a whole
uses far less:

=======  ==========  ===============  =====
Layer    Mean        95th percentile  Max
=======  ==========  ===============  =====
M2       9.4%        28.9%            47.8%
M3       16.6%       51.1%            63.5%
M4       15.1%       54.3%            77.4%
M5       12.0%       49.0%            67.0%
M6       12.0%       50.4%            84.8%
M7       7.4%        40.8%            90.4%
=======  ==========  ===============  =====

The units lie where the paragraph on the logic above places them. Positions
are cell centres, and a span runs from the 10th to the 90th percentile of the
unit's cells:

=================  ======  ==============  ===============  ===============
Unit               Cells   Centroid (um)   Span x (um)      Span y (um)
=================  ======  ==============  ===============  ===============
u_rs_decoder       22,177  176.6, 53.3     154.0 to 198.8   15.8 to 97.3
u_chien_search     12,009  71.1, 34.0      49.6 to 93.1     10.4 to 59.0
u_bm_solver        7,550   24.6, 36.6      12.6 to 35.8     9.9 to 62.2
u_corrector        5,853   118.9, 59.3     104.1 to 135.5   29.3 to 80.9
u_frame_sequencer  3,980   72.2, 69.4      30.7 to 133.4    32.5 to 101.7
u_row_syndrome     3,804   20.6, 95.3      10.3 to 29.6     75.5 to 116.5
Clock tree         1,916   103.8, 57.3     24.1 to 181.4    20.5 to 92.5
u_stream_receiver  1,347   30.9, 86.2      2.9 to 131.4     69.5 to 101.7
u_ecc_regs         1,228   136.0, 39.5     131.4 to 140.9   31.5 to 52.2
u_data_writer      889     72.9, 82.5      17.1 to 123.4    77.9 to 87.1
u_axil_slave       484     131.9, 6.8      127.1 to 136.0   2.8 to 9.0
=================  ======  ==============  ===============  ===============

Of the 61,955 cells, 6,930 carry a unit's name, 1,916 drive a clock net and
52,396 took a unit by vote in 8 rounds. 713 cells got no vote, the 709 spares
among them, and five tie cells belong to the syndrome RAMs' wrappers. The vote follows connections, not the RTL
hierarchy, so a cell that synthesis shares between units or a buffer on a
unit's boundary can land in either unit. The counts therefore differ from
those of the synthesis that keeps the units apart (section Data flow), most
for the Chien search (12,480 against 16,307) and the corrector (6,010
against 5,592).

The leakage-recovered layout gives the same figures in both maps, because
its swaps of threshold voltage move no cell and no wire.

Spare cells
~~~~~~~~~~~

Revision A0 is the tape-out base, and a change of function found after tape-out
should be made in the metal layers alone. The layout therefore carries spare
cells near the logic that such changes reach, and the ID register's revision
field is set by tie cells (section Revision field). A spare is an ordinary
cell of the kit with its inputs on a tie cell and its outputs open. A metal
change connects it to the logic and leaves every base layer as it was.

Functional changes after tape-out are mostly changes of control: a state
decoded differently, a condition added to an enable, a flag registered or
inverted, a count compared at another value. The spares are chosen to build
such changes. The datapath arrays (the syndrome trees, the solver's and the
RS decoder's multipliers, the Chien slices) are wide and regular, and a
change there does not fit in spare cells, so they get few.

=================  ===========  ========  =======================================================
Cell               Control      Datapath  Use in a change
=================  ===========  ========  =======================================================
INVx2              2            1         Inversion, polarity of a select or enable
NAND2x1, NOR2x1    2 each       1 each    Any function of two signals, with the inverters
AND2x2             1                      Enable gating, synchronous reset of a spare register
AOI21x1, OAI21x1   1 each                 Set and clear terms of a state bit
AOI22x1, AO22x1    1 each       AO22 1    2:1 mux with an inverter on the select, or a gated OR
XOR2x1             1            1         Inverting a bit under control, comparing two bits
BUFx8              1            1         Driving a long net or a new fanout
SDFHx1             2            1         A new register
TIEHIx1            1            1         A constant 1
TIELOx1            1            1         Ties the cluster's inputs, and gives a constant 0
=================  ===========  ========  =======================================================

The kit's 7.5-track library has no 2:1 mux cell, so a mux is built from
AO22x1 or AOI22x1 and an inverter. The block's registers are scan flip-flops
(SDFHx1) with synchronous resets in their logic (no register has an
asynchronous reset), so a spare register is the same SDFHx1, and a reset is
given to it through the AND2x2 of its cluster.

Every spare is LVT, as synthesis maps the block's logic. A metal change cannot
change an implant, so the threshold voltage is fixed now. A patched path
crosses a spare cluster and up to about 15 um of new wire at 1,100 MHz, and at
SS an RVT cell is about 30% slower than LVT (section Threshold voltages); the
spares' whole leakage is about 1 uW at TT, 0.1% of the block's, against
about 10 uW in SLVT. LVT keeps patched paths as fast as the logic they
replace at a leakage that does not show.

Each cluster has its inputs on its own tie-low cell (``spare_<cluster>_tie``,
net ``spare_<cluster>_tie_lo``), never on the rails, so that a metal change
takes an input off the tie by cutting a wire. Outputs are open. The spares
are named ``spare_<cluster>_<cell>_<n>``, where a cluster is ``c`` (control)
or ``d`` (datapath) and a number.

The spares are created after the timing-driven global placement, at sites
that are planned from the registers' places (flow/spares.tcl and
scripts/spare_plan.py): created earlier, the placer would spread cells that
have no connections across the core, and the plan needs the registers where
they will stay. A control register is any register of the frame sequencer,
the register file and the AXI4-Lite slave, and in the corrector and the RS
decoder any register of a signal of at most 16 bits (states, counters,
flags, row, bank and address fields), since their data words are 10-bit
symbols and 64-bit words. A control cluster goes where it reaches the most
control registers not yet reached within 10 um (Manhattan), until all are
reached. Datapath clusters stand on a 28 um grid over the rest, 14 um or
more from any other cluster, and only in 10.8 um bins that hold registers:
a change uses spares beside the registers that it touches, and the bins
without any are the insides of the Chien array's trees. No cluster stands within 10 um of an SRAM,
which keeps them out of the pin channels, or in a 10.8 um bin where the
Chien search holds the most registers of the bins around it, which keeps
them out of the Chien array's hot tiles. Where the frame sequencer's
registers reach into such bins beside the syndrome RAMs, and no other site
reaches them, a control cluster may stand in the bin. Legalization then places each
cluster's cells around its site, and the spares are fixed there (FIRM)
with dont_touch, so that no later placement, repair, resizing, clock-tree
step or swap of threshold voltage moves or changes them. The placement
stage records each spare's master and place (spares/placed.tsv).

The spare flip-flops hang neither on the clock tree nor on a scan chain.
On the tree, the 83 spare flops would each add a leaf pin, and so clock
power and sinks for the tree to balance, for registers that may never be
used, and a dont_touch flop on the tree stops the tree builder. A patch
instead connects a spare flop's clock pin to the nearest leaf net of the
clock and gate that the logic it joins uses, which adds one pin and a short
wire to that leaf (the trial in run record metal-01 measured it). A used
spare flop is not on a scan chain, so its register is not covered by scan
tests, unless the patch also threads it into the chain beside it. The
leakage-recovery ECO leaves every dont_touch cell at its threshold
voltage, so the spares of ``puttyroot_eco`` are those of ``puttyroot``.

In revision A0 the plan gives 38 control clusters (three of them in the
Chien search's bins) and 7 datapath clusters: 709 cells of 92.9 um2, 1.2%
of the block's 61,246 other cells and 1.0% of their area, with 83 spare
flip-flops and 0.90 uW of leakage at TT. Every control register lies within
10.9 um of a spare flip-flop, 5.0 um on average. The spares are created
after the floorplan, so the 48.01% utilization at the floorplan does not
count them; routed, they are 0.4 points of the 51.3%.

=================  =========  ============  ================  ==============
Unit               Registers  Control       Worst (um)        Mean (um)
=================  =========  ============  ================  ==============
u_frame_sequencer  987        987           10.0              5.0
u_ecc_regs         237        237           10.5              4.7
u_axil_slave       70         70            9.3               4.3
u_corrector        1,977      59            10.3 (21.2 all)   5.9 (10.9 all)
u_rs_decoder       1,433      101           10.9 (32.2 all)   6.2 (13.2 all)
u_chien_search     793        0             40.9              14.0
u_bm_solver        434        0             29.9              13.0
u_row_syndrome     610        0             26.9              10.8
u_stream_receiver  208        0             31.6              14.5
u_data_writer      139        0             22.5              13.7
=================  =========  ============  ================  ==============

The distances run from each register to the nearest spare flip-flop, for
the control registers where the unit has both (``make spare-report`` on
the layout of run signoff-10).

The trial of run record metal-01 inverted a status bit of the register
file with cluster ``c02``'s spares, 6.3 to 8.7 um from the register, routed
it in metal alone and passed sign-off's frozen check with no cell added or
moved and the block's slack unchanged. It showed four points for a real
change. A patch should take its inputs from nets with few loads, because
every touched net is rerouted whole (the first form hung a spare gate on a
reset net of 49 loads, which was rerouted up to M7). The spare flop's clock
pin goes on the leaf net of the clock gate that the replaced register uses,
and the frozen check then needs that flop's name under ``except`` for the
clock tree. In ``[frozen]``, ``layers`` names the layers that must stay
(V0 and M8 to V9), not those that change. One bit took one of a cluster's
two flops, so a change of several bits in one unit takes the next cluster
too.

``make spare-report`` reads a final database and lists the spares by master
and by cluster with their area and leakage at TT, and for each unit the
worst and mean distance from its registers to the nearest spare flip-flop. It
fails unless every spare is free (each input on its cluster's tie net, which
reaches nothing else, each output open, dont_touch kept) and at the master
and place recorded at placement, and every control register lies within
15 um of a spare flip-flop (10 um planned, and legalization moves a cell a
few um). ``make signoff`` runs it on every level, and on revisions A1 and A2
it also names each used spare from the patches' tables (``make a1-checks``,
``make a2-checks``).

Revision field
~~~~~~~~~~~~~~

Bits 7:0 of the ID register hold the revision of the metal layers, so that
software can tell a metal revision from the base design. Bits 31:8 come from
``BLOCK_ID`` in the package and do not change in a metal revision. Revision
A0, the tape-out base, reads 0x00, so ID reads 0x50520100 (Puttyroot-ECC
interface, section Registers).

Each bit is set by a pair of RVT tie cells, a ``TIEHIx1_ASAP7_75t_R`` and a
``TIELOx1_ASAP7_75t_R``, placed side by side. The bit's net is connected to
the cell that gives its value, and the other cell's output drives nothing
(synthesis gives it a net of its own, with no load). The
cells are instantiated by the ``metal_revision`` wrapper in the register
file, whose parameter ``VALUE`` is ``BLOCK_ID[7:0]``. RVT is used because the
kit's simulation models name only RVT cells, and a tie cell leaks about 1 pW
at SS. The read logic of ID bits 7:0 is fed by these nets, so the value read
always follows the cells.

=================================================  ===================  ======================================
Instance (N is the bit, 0 to 7)                    Cell                 Output in revision A0
=================================================  ===================  ======================================
``u_ecc_regs.u_revision.g_bit[N].g_cells.u_low``   TIELOx1_ASAP7_75t_R  ``u_ecc_regs.u_revision.revision[N]``
``u_ecc_regs.u_revision.g_bit[N].g_cells.u_high``  TIEHIx1_ASAP7_75t_R  A net without load
=================================================  ===================  ======================================

The names do not depend on ``VALUE``, so every revision keeps them.
Synthesis keeps the 16 cells and the eight bit nets under dont_touch.
Without it, the cells with open outputs would be removed and the bits would
be folded into the read logic as constants. The layout keeps the 16 cells
under dont_touch too, but not the bit nets. Scan insertion, which removes tie cells that have no
loads, leaves them in place, and placement puts each open cell beside the
cell that drives its bit before legalization and fixes both there. In
revision A0 the two cells of a pair stand 0.16 to 0.38 um apart.

A metal revision flips a bit by moving its net from the output pin of one
cell of the pair to that of the other: from ``L`` of ``u_low`` to ``H`` of
``u_high`` to set the bit, and back to clear it. Only the wires and vias
between the two pins change, and the two cells trade nets. The cells, their
places and every other mask stay as they are. The trial of run record
metal-01 moved bit 0 so on the A0 database and routed it at once. Each metal revision of the A base takes the next value
(A1 reads 0x01, A2 reads 0x02), and flips exactly the bits that differ from
the revision before it.

The RTL of a metal revision changes ``BLOCK_ID[7:0]`` to the new value, as
a patch in ``eco/`` together with the testbench's expected ID (section
Revision A1). Equivalence checking proves the revision's netlist equal to
that RTL, and the testbench checks the new value on every read of ID. The revised RTL is
synthesized for the proof alone and is never laid out, because a change of
one constant gives a different netlist throughout the block. A new
base-layer revision is synthesized and laid out from its own RTL, with its
value in ``BLOCK_ID``.

Revision A1
~~~~~~~~~~~

Revision A1 adds the interrupt cause recovered (IRQ_STATUS and IRQ_ENABLE
bit 3) for a frame that could be corrected only with the outer code, and
reads 0x01 in the revision field, so ID reads 0x50520101 (Puttyroot-ECC
interface, section Registers). Nothing else of the function changes. The
change is made in the metal layers alone, from the spare cells of the A0
database of ``puttyroot_eco``, and is signed off as the level
``puttyroot_a1``. The A0 sources and layout scripts stay as they are, so
that a build still gives the A0 database exactly (``make tapeout-check``).

The RTL, model and testbench of A1 are patches in ``eco/a1/`` that make
applies to copies under ``build/puttyroot_a1/src``. In the RTL, each new
next state is a combinational function of registers that A0 already has:
the status word's source registers and ``status_sent`` for the event, the
register file's word decode and the slave's request registers for the
writes and reads. The patch can therefore build the same functions from
spare gates, and a proof that pairs the registers one to one needs no
invariant. The A1 RTL is synthesized with the block's synthesis script for
the proof alone. It is never laid out.

The metal patch (``flow/a1_patch.tcl``) starts from the A0 database and
stops unless the DEF written from it gives the checksum in
``tapeout/A0.sha256``, so the A0 net names that it uses are A0's. It reads
its cells from ``eco/a1/spares.tsv``, which gives each used spare with its
master, cluster, function and distance to what it serves, and then only
changes connections:

- The 14 leaves of recovered are the next states of LAST_STATUS bits 16 to
  22 and 24 to 30. Synthesis merged the status word's slot mux into them, so
  A0 has no net of the status word itself, and each of these nets has one
  load. A tree of 12 two-input gates of alternating polarity ORs them, and
  an AOI21 and an OAI21 add the status beat (``status_sent``) and
  uncorrectable 0 (from LAST_STATUS bit 0's next state).
- IRQ_STATUS bit 3 takes the clear select and the reset term that bits 2:0
  use, IRQ_ENABLE bit 3 their write enable, and the write-data bit comes
  from the new slave register ``wdata[3]``.
- The read data ORs bit 3 of both words into the next state of
  ``reply_rdata[3]``, which A0 computes as 0 in those two words, and
  ``irq`` takes an AND2 ahead of the NOR2 that combined bits 2:0.
- ``s_axil_wdata[3]``, unread in A0, reaches the new write-data register
  through a BUFx8, which sign-off's electrical check asks for at a port,
  then an XOR2 used as a buffer and two NOR2 used as inverters, for hold
  at FF (Puttyroot-ECC design review, row A1-2).
- The revision bit 0 net moves from ``u_low`` to ``u_high`` of its pair.

Each new register takes the clock leaf of the A0 register of its field
(``wdata[2:0]`` on ``axil_clk``, ``irq_status[2:0]`` and ``irq_enable[2:0]``
on ``clk``). A0 gives these registers no clock gate, so the new D logic
holds the enable and the reset as the old does. A leaf gated by another
event, such as LAST_STATUS's, would lose clears and enable writes (Puttyroot-ECC
design review, row A1-3). Each new register holds its RTL value with the
same polarity, because the proof pairs registers one to one, and each is
threaded into the scan chain between two flops of its own leaf: scan enable
from a branch of ``scan_en``, scan input from the flop before, and its
output on to the next flop's scan input.

=============================  =====================  ===================  ================
Register                       Spare flop             Clock leaf           Scan chain
=============================  =====================  ===================  ================
``u_axil_slave.wdata[3]``      spare_c06_sdfhx1_14    axil_clk, leaf 4     5, flop 27
``u_ecc_regs.irq_status[3]``   spare_c02_sdfhx1_13    clk, leaf 104        5, flop 321
``u_ecc_regs.irq_enable[3]``   spare_c12_sdfhx1_14    clk, leaf 94         5, flop 332
=============================  =====================  ===================  ================

A scan flop passes its scan input on inverted, so each new flop inverts the
bits shifted through it once more: chain 5 grows from 862 to 865 flops, and
its ``scan_out`` is inverted against A0. The scan-shift simulation takes
the new positions and polarities from the patch's list of chain changes.

The patch uses 35 spares of 7 control clusters: 3 SDFHx1, 8 NOR2x1,
4 NAND2x1, 4 AO22x1, 4 AOI21x1, 3 OAI21x1, 2 AND2x2, 2 XOR2x1, 2 INVx2,
2 BUFx8 and 1 AOI22x1. No tie-high spare is used, because a tie-high cell has
no connection in A0 and the frozen check counts a newly connected one as an
added cell. A gate whose input is held at 1 takes one net on both inputs
instead. The flops stand 4.4 to 8.4 um from their fields' registers, and 33
of the 35 cells within the plan's 10 um of what they serve. Two gates stand
at 11.2 and 12.6 um, because the clusters nearer to the register file had
no free gate of that kind left: a change of this size takes most of the
logic of the clusters around the register file, and the next revision's
plan should give the register file more gates (section Spare cells).

.. figure:: layout_a1.png

   Revision A1 (run signoff-a1-01, commit ed8937d), with A0's placement.
   The 35 spares that its patch uses are drawn in cyan and the free ones in
   magenta, in the clusters around the register file and the AXI4-Lite
   slave at the middle of the south edge. Drawn by ``make a1-picture``.

The router routes only the changed nets: the incremental global route is
opened, the connections are made, the wires of every touched net are
removed, and the global and detailed routes are closed, with antenna
bridging and no diode. The router moved no wire of a net that the patch did
not touch, so the held wires needed no other treatment. dont_touch is
cleared on the used spares, their tie nets and the revision net and set
again after routing. The script stops on any router marker or on any cell
added, removed, resized or moved.

Equivalence pairs the spare flops with their RTL registers by name. After
synthesis, a step of ``make a1-synth`` gives each register that a spare
flop takes over the spare's instance name, in the netlist and in the
register record that synthesis writes beside it. Without the name in that
record the project's equivalence check of a patched netlist stays
undecided, as in the trial of run record metal-01 (Puttyroot-ECC design
review, row A1-5, and run record metal-a1).

In run signoff-a1-01 the A1 level passed every check of sign-off: frozen
(0 cells added, removed, resized or moved, 77 nets rerouted, the three new
sinks allowed), equiv and rtl, the A1 bench on the RTL and both netlists,
setup +23.4 ps at SS and hold +4.5 ps at FF as on A0, leakage 0.799 mW at
TT and 44.01 mW at the workload (A0: 0.799 and 44.00), and 0.81% of static
IR drop. The slack of each new path is in run record metal-a1.

Revision A2
~~~~~~~~~~~

Revision A2 is made on A1 as A1 was made on A0, and reads 0x02 in the
revision field, so ID reads 0x50520102. It has A1's function with two
changes at the register interface (Puttyroot-ECC interface, sections
Registers and AXI4-Lite protocol):

- The slave passes the register file a request only for an access that
  transferred. The input registers sample the VALIDs at the handshake edge,
  and the request is gated by ``awvalid && wvalid || arvalid`` from them. A
  master in reset drives every VALID low, and outside reset it keeps VALID
  high up to the handshake, so one of them is high exactly when the access
  transferred. An access that did not transfer also returns the slave to
  idle with no response.
- A read of a counter returns its count and restarts it in the same clk
  cycle, keeping that cycle's increment, as a write with a byte strobe
  already did.

The RTL, testbench and cut-off bench of A2 are the patches in ``eco/a2/``,
applied after A1's to copies under ``build/puttyroot_a2/src``. The metal
patch (``flow/a2_patch.tcl``) starts from A1's database, stops unless its DEF
gives the checksum in ``tapeout/A1.sha256``, and takes the ten spares of
``eco/a2/spares.tsv``. Each new term is a combinational function of A1's
registers, so the patch needs no spare flop, and the clock tree and the scan
chains stay A1's:

- A NAND2 of ``!(awvalid && wvalid)`` and ``arvalid``'s QN gives
  ``transferred``. An AOI21 gives ``request_seen`` the gated request ahead of
  its hold delays, and an AND2 gives ``act`` the gated request after its
  hold delays, next to its gates, where the VALID registers arrive no later
  than the delayed request.
- The seven loads of ``write_any``, each a counter's clear with its word
  decode, take ``act && !(request_write && wstrb == 0)`` from an AOI22.
- ``!(request && !transferred)`` enters the next states of ``state[2:0]``,
  ``s_axil_bvalid`` and ``s_axil_rvalid`` through three ANDs (two of them
  AO22 cells with their second pair on the tie-low net).
- The revision's bit 0 moves back to ``u_low`` and bit 1 to ``u_high``.

.. figure:: layout_a2.png

   Revision A2 (run signoff-a2-01 in release 1.8's run, commit 1fd937d),
   with A0's placement. The 45 spares that A1's and A2's patches use are
   drawn in cyan and the free ones in magenta. Drawn by ``make a2-picture``.

The patched netlist is proved equal to the A2 synthesis (``make
a2-equivalence``), and the worst path through each used spare is reported by
``make a2-paths``: +43.2 ps of setup at SS and +28.8 ps of hold at FF, against
A1's worst of +23.4 and +4.5 ps elsewhere (run record metal-a2). The level is
signed off as ``puttyroot_a2``, with the frozen check held to A1's DEF.

Clock trees
~~~~~~~~~~~

Each clock gets its own tree, built from BUFx4, BUFx8 and BUFx12 (LVT) with
clusters of at most 20 sinks and 50 um. The clock-tree script holds the
clock paths to 60 ps of slew (``set_max_transition -clock_path``), and every
pin of the trees must stay within that figure at SS, TT and FF in both modes.
Routed wires add about 5 ps to a tree built on estimates, so the tree is
built to 50 ps at SS. The SRAMs' clock pins are taken off the clock nets
before the tree is built, because the tree builder would give them a tree of
their own that is clocked well before the registers. Each SRAM is then hung
on the register tree with a planned skew: the SRAM inputs need 50 ps of hold
at every corner, and an SRAM clocked with its registers took about five hold
buffers on each input pin (2,068 in release 1.2). Each SRAM gets two buffers
of its own, a BUFx4 and a BUFx12, spaced evenly from the input net of the
nearest buffer that stands three levels above an ungated leaf buffer to the
clock pin. The SRAMs are then clocked about 30 ps before the registers at FF
and 55 ps before them at SS (233 to 249 ps at SS, against a mean register
arrival of about 296 ps), and need no hold buffer. The read paths keep over
490 ps of setup slack at SS, and the write data and address pins over 89 ps
(run record hold-01). The nearest leaf buffer stands 50 to 100 um from an
SRAM, since the channels hold no registers; one buffer on that way broke the
slew limit at one end of its wire or the other. The two trees are balanced
at their roots on global routes and trimmed on extracted wires, so that
their mean register arrivals agree at SS. On the final layout the worst
clock-tree pin reads 52.5 ps at SS, at the clock pin of the second data bank,
and every pin is within 60 ps at TT and FF (run record hold-01).

Where legalization pushes a chain off its way, to either side of a macro,
the chain's wire can clock the SRAM after the registers that feed it at FF.
The clock-tree script therefore reads each SRAM's worst input hold at FF on
placement wires with the chains legalized, and where it falls under a floor
that the level sets (``clock_sram_hold_floor``), hangs the chain on the
nearest of three taps one and then two levels higher that meets the floor
and gives up at most 45 ps of the inputs' setup at SS, which the setup
repair then closes on the driving side. A0, A1 and A2 set no floor and keep
the nearest tap. A chain buffer that legalization puts into the rows under
a macro's halo, whose rails the M5 straps do not reach, may also be moved
down to the highest row clear of the halo (``clock_sram_below_halo``). The
grade sets both (section Clocks and budgets of the speed grade).

Hold is repaired once, on global routes after the trees are balanced, and
only at the endpoints that miss a margin of 5 ps; the repair adds 819 hold
buffers, 197 on scan-in pins and 622 on functional D pins.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid has M1 and M2 rails along the rows, M5 and M6 straps, and M7 straps
that are the block's supply pins (``VDD`` and ``VSS``). The M5 straps cross
the macros and connect to their M4 supply pins. Over the SRAMs a grid of its
own adds M6 straps 2.7 um apart for each net, joined to the M5 straps below
and the M7 straps above. The M7 straps of each net stand 10.8 um apart, so
one of each net crosses every SRAM (16.72 um wide). Signals route on M1 to
M7.

The static drop on each rail must stay within 2% of the supply. The drop is
analysed at the typical corner, where the supply is 0.7 V, so the limit is
14 mV on ``VDD`` and 14 mV on ``VSS``, counted from the M7 pins. Each SRAM is
taken as 2 mW, 12 mW for all six. The logic's power is taken from the
workload run's activity on the final netlist. With M7 straps 21.6 um apart,
the SRAMs' current ran along single M6 straps to the nearest M7 strap, and the
drop reached 2.66% at the syndrome RAMs (run record signoff-02). With the
grid above it was 0.56% on ``VDD`` and 0.58% on ``VSS`` (signoff-03), and
0.57% at most in the core of release 1.0 (signoff-06 and signoff-eco-01). In
the 48% outline it was 0.72% at the block and 0.71% after the leakage
recovery in release 1.2 (signoff-08 and signoff-eco-02), and it is 0.74% and
0.73% in release 1.3 (signoff-09 and signoff-eco-03): 5.16 mV on ``VSS`` at
the first clock buffer of ``u_data_bank2``'s SRAM at (121.6, 85.3) um, and
0.65% on ``VDD`` at that of ``u_data_bank0`` at (61.1, 85.1) um. The SRAM
clock buffers (section Clock trees) stand in the rows under the banks, near
the mouths of the pin channels, where the rows are cut short, and read the
most drop on their rails. In revision A0 the block reads 0.82% (5.71 mV on
``VSS`` at the same buffer of ``u_data_bank2``) and the ECO level 0.81%
(signoff-10 and signoff-eco-04). The block's share of the limit is fixed
at 1.0%, and the chip's grid has the other 1.0% (section Speed grade
1,200 MHz, Power and IR drop).

Timing
~~~~~~

At SS the 909 ps period leaves about 750 ps for logic:

==================================================  ===========
Item                                                ps
==================================================  ===========
Period                                              909
Setup uncertainty                                   -30
Clock to output, LVT scan flip-flop (SDFHx1, SS)    -70
Setup of the capturing flip-flop                    -25
Left for logic and wires, before derating           784
Left after the 5% late derate, 784 / 1.05           747
==================================================  ===========

The figure leaves out the derate on the launch and capture clock paths below
their common point. Each 100 ps of such path costs another 10 ps, so the
clock tree should keep the registers of a critical loop on one branch. Hold
is checked at FF with 8 ps of uncertainty.

The loops that set the clock are the BM iteration (one GF(2^10) multiply and
one add), the Chien search's update of its base values, and the iteration of
the RS decoder's solver. The other long paths are pipelined. The locator
broadcast to the Chien array has a register stage at the array, and the
gather of roots and error terms is a pipelined XOR tree. The 64-input XOR
trees of the syndrome unit are split over two stages. An SRAM output feeds at
most a multiplexer before a register. The SRAMs have a typical view only, so
their 218 ps read and every SRAM path slack are estimates. The constraints
derate those views by 10% to cover this.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis uses LVT cells first, and SLVT may be at most 25% of the cells at
every stage. The leakage-recovery ECO then moves cells to RVT on the closed
database until RVT is at least 35% of the cells, with timing still met at
both corners, and leakage at TT is reported before and after. An RVT cell is
about 30% slower than LVT at SS (an XOR2xp5 with 20 ps input slew and 1.44 fF
load takes 46 ps against 36 ps), so a path can move wholly to RVT only if its
LVT logic takes at most about 750 / 1.3 = 580 ps. The bulk datapaths, the Chien slices and the syndrome
trees, which hold well over a third of the cells, should therefore keep about
a quarter of the period (230 ps) as slack in LVT. The critical loops stay in
LVT.

On the closure of the 48% outline the ECO reached 87.3% RVT and 0.4% SLVT,
with setup at SS at +19.1 ps and hold at FF at +7.9 ps, and leakage at TT
fell from 0.862 to 0.798 mW, of which the SRAMs' views give 0.773 mW (run
record leakage-03). In release 1.0 it had reached 87.7% RVT (leakage-02). In
revision A0 it reaches 86.0% RVT and 0.4% SLVT, with setup at +23.4 ps and
hold at +4.5 ps, and leakage at TT falls from 0.859 to 0.799 mW (signoff-10
and signoff-eco-04). The 709 spares and the 16 revision ties are dont_touch
and keep their flavour.

Port budgets
~~~~~~~~~~~~

Every port is registered at the boundary, apart from ``s_axil_bready`` and
``s_axil_rready``, which end the response in their own cycle through the
slave's state logic, and ``scan_en``, which drives the scan enables. The
budgets count from the mean
clock arrival at the block's registers, so the clock tree's insertion delay
does not consume them, but a port register clocked far from the mean does.

===============================  ==========  ============  ==========================================
Ports                            Clock       Outside       Left inside the block
===============================  ==========  ============  ==========================================
``s_axis_*``                     clk         360 ps in     909 - 360 - 30 = 519 ps, pin to register
``m_axis_*``                     clk         450 ps out    909 - 450 - 30 = 429 ps, register to pin
``s_axil_*`` inputs              axil_clk    1,000 ps in   1,818 - 1,000 - 30 = 788 ps
``s_axil_*`` outputs, ``irq``    axil_clk    1,000 ps out  788 ps
``rst_n``, ``scan_*``            clk         40%, 364 ps   515 ps
``axil_rst_n``                   axil_clk    40%, 727 ps   1,061 ps
===============================  ==========  ============  ==========================================

The minimum delays are 0. In scan shift every port has 40% of the 5.0 ns
period outside. The input registers stand by the west pins and the output
registers by the east pins, so the stream paths inside the block are short.

Speed grade 1,200 MHz
---------------------

The 1,200 MHz grade serves a controller with faster flash channels. It is
revision A2's function (ID 0x50520102) in a layout of its own, closed at
833 ps at SS. The frame period stays 1,184 cycles and the
latency 1,770 cycles, so one channel carries 4,096 bytes / (1,184 x
0.833 ns) = 4,153 MB/s with the 833 ps clock (4,151 MB/s at exactly
1,200 MHz), and a frame leaves 1.47 us after its first beat. The
grade drops into revision A0's place in the chip: it has A0's outline, pins,
macro placement and power grid, and its LEF abstract is A0's. Two levels are
signed off, ``puttyroot_1200`` (the block flow) and ``puttyroot_1200_eco``
(its leakage recovery), beside A0's, A1's and A2's.

How the grade is built
~~~~~~~~~~~~~~~~~~~~~~

``make grade`` runs the block's flow again with the grade's inputs and into
``build/puttyroot_1200``:

- the RTL copies of revision A2 (``rtl/`` with the RTL patches of
  ``eco/a1/`` and ``eco/a2/``), synthesized by the block's synthesis script
  and settings against ``constraints/1200/func.sdc``. The step that names
  registers after spare flops is not used, because the grade's flow places
  spares of its own (``spare_*``),
- the grade's constraints for each mode, ``constraints/1200/func.sdc`` and
  ``constraints/1200/shift.sdc``,
- the grade's layout settings, ``flow/grade_1200.tcl``, which
  ``flow/config.tcl`` reads last when ``GRADE_SETTINGS`` names it.

``make grade-eco`` runs the leakage recovery on the grade's closed database
into ``build/puttyroot_1200_eco``, and ``make grade-views`` writes its
hand-off views. ``make grade-design`` writes the grade's design file, A2's
with clk at 0.833 ns and axil_clk at 1.666 ns, so that sign-off runs the
bench, the workload, power and IR drop at the grade's periods. The grade
needed no RTL change of its own.

The scripts that read an SDC (clock, hold, leakage, slack and path reports,
and the views) take it from ``FUNC_SDC`` and ``SHIFT_SDC``, by default
``constraints/func.sdc`` and ``constraints/shift.sdc``. A0 and A1 are built
from the same files as before, and ``make tapeout-check`` shows both
revisions' databases unchanged. The grade's settings place it to a
routability target of 0.85 (run record grade-a2), and set the SRAM clocks'
hold floor and keep their buffers below the macros' halo rows (run record
grade-sram-clock).

Floorplan and pins
~~~~~~~~~~~~~~~~~~

The grade keeps A0's core of 203.364 x 125.280 um, its macro places and its
grid. Synthesized at 833 ps with A0's settings, the grade's netlist has
11,558.3 um2 of cells against A0's 11,542.0 um2 (0.14% more), and cells,
taps and macros fill 48.07% of the core at the floorplan. The grade's
settings widen the floorplan's window to 0.5 points, which holds about
127 um2 of cell area either way. A0 keeps its window of 0.05 points.
Timing is closed after placement by sizing and threshold voltage, which the
floorplan figure does not count.

The floorplan copies every pin from A0's abstract (``views/puttyroot.lef``),
by name, with its position, layer and shape, and the pin placer does not
run, neither at the floorplan nor after scan stitching. The pins are placed
as fixed. ``s_axil_wdata[3]``, which A0 leaves unread, stays at the east end
of the south edge (x = 206.06 um), about 75 um from the AXI4-Lite group, and
its path to the slave's write-data register has 491.8 ps of setup slack at
SS against its 1,000 ps budget and 12.2 ps of hold slack at FF.

The spare plan of A0 keeps clusters out of a band of 10 um around every
macro. In the grade's placement, four sequencer registers stood under the
lower syndrome RAM, beyond 10 um of every allowed site, and the plan
stopped. A register that no other site reaches may now take a site below a
macro, clear of the channels beside it, whose strips reach down to the
macro's lower edge. The grade has 36 control and 10 datapath clusters, 702
spares, 1.12% of its cells.

.. figure:: layout_1200.png

   The 1,200 MHz grade with revision A2's function (run signoff-1200-eco-04
   in release 1.9's run, commit 5a78b70), with A0's outline, macros, grid
   and pins and a placement of its own. Its spares are drawn in magenta.
   Drawn by ``make grade-picture``.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

clk runs at 833 ps and axil_clk at 1,666 ps, divided from clk with rising
edges aligned, and both at 5.0 ns in scan shift. Uncertainty, the 40 ps
between the clock ports, the derates and the port budgets outside the block
are A0's:

===============================  ==========  ==============  ===========================================
Ports                            Clock       Outside         Left inside the block
===============================  ==========  ==============  ===========================================
``s_axis_*``                     clk         360 ps in       833 - 360 - 30 = 443 ps, pin to register
``m_axis_*``                     clk         450 ps out      833 - 450 - 30 = 353 ps, register to pin
``s_axil_*`` inputs              axil_clk    1,000 ps in     1,666 - 1,000 - 30 = 636 ps
``s_axil_*`` outputs, ``irq``    axil_clk    1,000 ps out    636 ps
``rst_n``, ``scan_*``            clk         40%, 333.2 ps   470 ps
``axil_rst_n``                   axil_clk    40%, 666.4 ps   970 ps
===============================  ==========  ==============  ===========================================

At SS the 833 ps period leaves 833 - 30 - 70 - 25 = 708 ps for logic and
wires before derating, and 674 ps after the 5% late derate. The clock tree
is built by the block's script. No SRAM is clocked later to close its
address pins, which would need hold buffers on every input at FF
(Puttyroot-ECC design review, row G3). The data banks keep their taps three
levels above the leaf buffers. The nearest such tap of the upper syndrome
RAM stands south-east of the lower RAM, and legalization pushed its chain to
either side of both RAMs, so that it was clocked after the registers that
feed it. The grade sets a hold floor of 15 ps (the 5 ps margin and 10 ps
for the routed tree), and both syndrome RAMs hang four levels above the
leaves: at FF they are clocked 11.5 and 20.7 ps ahead of the registers that
feed them, and no hold buffer stands on an SRAM input. Their address and
write paths close on the driving side. The grade also moves its SRAM clock
buffers out of the rows under the macros' halos, where the last buffer of
data bank 2 had read 1.03% of static drop on ``VSS`` at the end of a rail
(run record grade-sram-clock).

Closure
~~~~~~~

The grade carries revision A2's RTL. Synthesis met 833 ps by its own
estimate with 0 ps to spare. The grade places to a routability target of
0.85, with which global routing leaves no overflow (run record grade-a2),
and hangs its syndrome RAMs as above (run record grade-sram-clock). The
layout tool's timer reads setup on clk at -5.1 ps after placement, +27.6 ps
after the tree, +22.4 ps on global routes and +32.0 ps after detailed
routing and the routing ECO, with no overflow and no router marker. After
detailed routing 17 registers of axil_clk are up to 9.2 ps short of hold at
FF, because the roots' balance on global routes delayed that tree; the
routing ECO's clock trim takes out one of its two delay buffers, and hold is
then +2.2 ps on clk and +5.9 ps on axil_clk. Sign-off reads +36.3 ps of
setup at SS and +1.8 ps of hold at FF on the block (run signoff-1200-04, in
release 1.9's run).

The path classes that the plan expected to miss were read on the routed
block of A0 at 909 ps and on the grade's at 833 ps (``make grade-paths``,
setup at SS on extracted wires):

=========================  ====================  ======================
Class                      A0 block at 909 ps    Grade block at 833 ps
=========================  ====================  ======================
Statistics counters        +58.2 ps              +31.9 ps
Syndrome RAM inputs        +88.5 ps              +72.5 ps
Data bank inputs           +104.7 ps             +55.8 ps
Sequencer slot counters    +78.9 ps              +62.5 ps
Read data bit 3            +227.0 ps             +148.0 ps
BM solver                  +218.6 ps             +124.6 ps
Chien search               +59.9 ps              +42.3 ps
RS decoder                 +77.8 ps              +46.7 ps
=========================  ====================  ======================

Synthesis at 833 ps and the flow's repair closed each class by sizing on
the driving side and by SLVT where a path asked for it, without clock skew,
useful skew at the SRAMs or an RTL change. The unit maps give the SLVT
share of each unit at placement and on the final layout.

Threshold voltages and leakage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The leakage recovery (``make grade-eco``) runs the block's script on the
grade's closed database and judges it at 833 ps with the grade's
constraints (Puttyroot-ECC design review, row G4). It keeps 15 ps of setup
and 5 ps of hold in hand in its own session, and its report then reads each
mode at SS and FF in sessions of one corner. It moves 51,251 of the 59,546
logic cells that may change to RVT, so that RVT is 82.3% and SLVT 0.7% of
all 62,325 cells, and leakage at TT falls from 0.864 to 0.803 mW. After the
ECO, sign-off reads +19.4 ps of setup at SS and +6.0 ps of hold at FF in
both modes (run signoff-1200-eco-04). The RVT share is lower than A0's
86.0%, because a shorter period leaves fewer paths the slack that an RVT
cell costs: the Chien search keeps 76.5% RVT and the RS decoder 83.2%
(``leakage_recovery.rpt``).

Power and IR drop
~~~~~~~~~~~~~~~~~

Workload power at TT is 47.9 mW on the grade's block and 47.3 mW after the
ECO, against 44.6 and 44.0 mW for A0. The static IR drop of the hand-off
level is 0.62% on ``VDD`` and 0.52% on ``VSS``, against the block's share of
1.0%.

The block's share of the 2% that the specification allows a rail is fixed
at 1.0% (7 mV at TT's 0.7 V), counted from the M7 pins with ideal supplies
there, and the chip's grid down to those pins has the other 1.0%. Every
level meets it:

======================  ==========  ==========  ====================
Level                   VDD         VSS         Run
======================  ==========  ==========  ====================
``puttyroot``           0.69%       0.82%       signoff-10
``puttyroot_eco``       0.68%       0.81%       signoff-eco-04
``puttyroot_a1``        0.68%       0.81%       signoff-a1-01
``puttyroot_a2``        0.68%       0.81%       signoff-a2-01
``puttyroot_1200``      0.62%       0.52%       signoff-1200-04
``puttyroot_1200_eco``  0.62%       0.52%       signoff-1200-eco-04
======================  ==========  ==========  ====================

Verification
------------

The model (``model/``, SystemVerilog, untimed) holds the GF(2^10)
arithmetic, the encoder, an error injector and the decoder described above.
The self-checking testbench is written from this specification and the
interface description by a different author than the RTL, and uses the model
as its scoreboard. For each accepted frame it compares every output beat
with the model, bit for bit, and checks that the first beat leaves 1,770
cycles after the first input beat and that no status beat has the late bit
set. It keeps its own count of events to check
the counters, the interrupt causes and ``LAST_STATUS``. The bench runs are:

===================  =======================================================================
Run                  What it drives
===================  =======================================================================
test=clean           Clean frames with random data at each max_level
test=level1          Rows with up to 4 errors, flips from 1 to 0, and rows that fail level 1
                     with roots in their data words, at max_level 1
test=level2          Up to 8 erasures with 5 or 6 errors, corrected at level 2
test=level3          Rows corrected at level 3, one of them with an error in every data word
test=miscorrect      A row miscorrected at level 1 and corrected at level 2, one
                     miscorrected at level 2 and corrected at level 3, and frames whose
                     columns list different rows at level 2 (16 passes) and at level 3,
                     alone and back to back
test=uncorrectable   Too many erasures for each RS code, and rows still failed at the last level
test=framing         Gaps, a second tuser, tlast on a wrong beat, starts too close, enable 0
test=registers       Every register, write strobes, clear-on-write counters, unmapped
                     addresses and the cases where requests meet
test=reset_core      ``rst_n`` alone in mid-traffic at 4 clk cycles, after an odd and an even
                     number of accesses, with an access in the first cycle after it
test=reset_axil      ``axil_rst_n`` alone in the same way, in each cycle of a request and reply
test=reset_both      Both resets together at 4 clk cycles from a random start state
test=workload        The worst correctable frame back to back, one every 1,184 cycles,
                     then a frame with 16 level-2 passes followed by a worst frame
===================  =======================================================================

The workload run prints ``FIGURE throughput_mbyte_s`` and
``FIGURE latency_cycles`` against the targets of 3,800 MB/s and 1,780
cycles, and its activity gives the power figure. All runs together should
take under 15 seconds in Verilator. At W = 64, with the RTL of commit
fbbd761, every run passed bit-exact with no late frame, and the workload run
gave ``latency_cycles`` of 1,770 and ``throughput_mbyte_s`` of 3,805.8
(run records signoff-06, signoff-08 and hold-01).

Sign-off runs every bench run on the synthesized and on the final netlist,
from random start states, and measures line and branch coverage and the
share of mutants that the runs catch. Equivalence checking proves the
synthesized and final netlists equal to the RTL. The project's own scripts
cover the rest:

- a scan shift simulation that passes a pattern through each of the eight
  chains on the final netlist,
- a short four-state simulation of the final netlist in which no control
  output (the stream valid, user and last signals, the AXI4-Lite ready and
  valid signals and ``irq``) is unknown after a reset of minimum length,
- the Vt mix (SLVT at most 25%, and RVT at least 35% after the ECO) and
  leakage at TT before and after the ECO,
- the hold buffers of each final database by the class of endpoint that
  they delay, by the mode and corner that needs them, with their area and
  leakage at TT (``make hold-report``, run record hold-01),
- a check in CI of the placed design against the floorplan and scan targets
  (utilization, keep-outs, pin sides, macro orientation, chains and routing
  layers).

The results of these checks on the final netlists of the block and of its
leakage-recovery ECO are given with each sign-off run in the table of Runs.

Three benches read the RTL's internal signals, so they run on the RTL only,
through ``make rtl-bench`` in CI and in ``make signoff``
(Puttyroot-ECC testbench, sections Data bank hazard bench, Decode deadline
bench and Decode schedule bench):

==============  ===========================================================================
Bench           What it checks
==============  ===========================================================================
schedule_tb     Every figure and step of section Schedule, per frame, on stress sequences
                of the heaviest frames one every 1,184 cycles (run schedule-01)
cutoff_tb       Each cut-off case of section Decode deadline, by moving a frame's age, with
                the beats, status and counters built from the model's decodes
hazard_tb       No data bank word is changed other than by the writer or by the masked
                write-back of the operation that read it
==============  ===========================================================================

Checks of revision A1
~~~~~~~~~~~~~~~~~~~~~

Revision A1 is checked by the A0 testbench and model with the patches in
``eco/a1/`` (``tb.patch`` and ``model.patch``), which make applies to copies
under ``build/``, so that ``tb/`` and ``model/`` still check A0. The patched
model adds ``sets_recovered(status)``, which is 1 when a status beat has
uncorrectable (bit 0) at 0 and level2_rows or level3_rows nonzero. The
bench's shadow of IRQ_STATUS sets bit 3 with it, in the cycle of the status
beat that sets done, and its shadows of both interrupt registers are 4 bits
wide. The bench expects ID 0x50520101. Every other expectation of A0 is
unchanged, and the bench keeps its twelve runs.

Each case below is sent as a frame, or a group of frames, with no other
frame in flight. The bench then reads IRQ_STATUS and compares bit 3 with the
value that the case is built for, and also with the model's status beats, so
that a fault of the model fails the case too. A set bit is cleared again with
a write of 1, in a cycle with no status beat, and the bench reads the
register back, so each case sees only its own frames.

==================  =====  ==================================================================
Run                 Bit 3  Case
==================  =====  ==================================================================
test=level2         set    A frame with 8 rows corrected at level 2
test=level3         set    A frame with 4 rows corrected at level 3 and level2_rows 0
test=miscorrect     set    A row that level 1 miscorrects, found and corrected at level 2
                           (level1_failed_rows 0, level2_rows 1)
test=miscorrect     set    Frames whose columns list different rows at level 2
test=clean          clear  Clean frames at max_level 3, 2, 1 and 0
test=level1         clear  Frames that level 1 corrected, then rows that fail level 1 at
                           max_level 1
test=level2         clear  The frame of 8 level-2 rows with CTRL max_level 1 (uncorrectable,
                           failed_level 1)
test=uncorrectable  clear  Uncorrectable frames at levels 1 to 3, one with level3_rows 3
test=miscorrect     clear  Uncorrectable frames with level2_rows 8 and level3_rows 2
cutoff_tb           clear  Late frames with level2_rows up to 5 and level3_rows up to 1
test=registers      clear  Dropped starts
==================  =====  ==================================================================

The registers run also checks bit 3 as a register, with a frame of one row
corrected at level 2 and with a rejected start beside it:

- A write of 0x8 with byte strobe 0 off (``wstrb`` 0x0 and 0xE) leaves the
  bit set, a write of 0x7 clears the other causes and leaves it, and a write
  of 0x8 clears it. IRQ_ENABLE bit 3 is written with strobe 0 and ignored
  without it. Each of these writes is made in a cycle with no status beat.
- ``irq`` is read after each write: high with bit 3 set and enabled alone,
  low with bit 3 set and only bits 2:0 enabled, high with dropped and
  recovered both set and either or both enabled, and low once recovered is
  cleared while only it is enabled.
- A write of 0x9 (done and recovered) is swept across the status beat of a
  recovered frame, one frame for each offset, with its handshake from 4
  cycles before to 3 cycles after the edge that sends the beat. The cycle in
  which the register file performs a write is not seen at the ports, so the
  sweep cannot name the offset at which the write and the beat meet.
  Instead, both bits must switch once from kept to cleared, at the same
  offset, because the beat sets both in the same cycle. Writes up to offset 0
  left both bits set.

In test=reset_core a recovered frame sets bit 3 of IRQ_STATUS, with
IRQ_ENABLE at 0xF, before ``rst_n`` comes in mid-traffic, and both bits read
0 after it. In the second pass these are the first reads presented after the
reset ends. In test=reset_axil bit 3 of both registers is set when ``axil_rst_n``
comes, and the first accesses after it read both bits still set, because
this reset leaves the core's registers as they are. The sweep of
``axil_rst_n`` across an IRQ_ENABLE write now toggles bit 3 with bits 2 and
0, and test=reset_both draws bit 3 of the random register contents before
both resets clear it.

Late frames cannot be made at the ports, because every frame meets the
deadline, so that case is checked by the decode deadline bench
(``cutoff_tb``, also patched), which moves a frame's age. Its check of the
registers after each status beat now reads bit 3 and clears it, and states
each late frame with rows decoded at levels 2 and 3: 5 frames in the runs
rs_wait, rs_run, listed and undo. That bench reads the RTL's internal
signals, so this case is checked on the RTL only and not on the netlists.
The data bank hazard bench and the decode schedule bench instantiate the
port-level bench and take its A1 checks with no patch of their own. The
four-state bench and the scan shift bench read neither ID nor the interrupt
registers, and are unchanged.

Sign-off's gate-level check runs the same twelve runs on the A1 synthesis
netlist and on the patched final netlist, from random starts and from all
ones, so the clear and enable cases and the sweep also hold on gates (run
signoff-a1-01).

Checks of A1 seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~

The patched bench was run on the A0 RTL, and on a scratch copy of the A1
register file in which a plusarg selects one wrong bit 3 at a time. With no
fault the copy passed all twelve runs. Every run failed on the A0 RTL (ID),
and each fault failed the runs below:

================================================================  ===========================================
Fault                                                             Runs that failed
================================================================  ===========================================
A0 RTL (ID 0x50520100, no bit 3)                                  all twelve; bit 3 checks in level2, level3,
                                                                  miscorrect, registers, reset_core,
                                                                  reset_axil
Recovered from level1_failed_rows, uncorrectable 0                miscorrect (level1_failed_rows 0 case)
Recovered without the uncorrectable term                          miscorrect, uncorrectable; cutoff_tb
Every corrected frame (done and not uncorrectable)                clean, level1, registers, uncorrectable
level1_failed_rows nonzero, uncorrectable ignored                 level1, level2 (max_level 1 case),
                                                                  miscorrect, registers, uncorrectable
level2_rows alone                                                 level3 (level2_rows 0 case)
Also set by a rejected start                                      registers, reset_core, reset_both
A clear wins over the event for bit 3                             registers (sweep: bit 3 cleared at offset
                                                                  0, done kept)
Byte strobe ignored for an IRQ_STATUS clear of bit 3              registers
W1C clear of bit 3 lost                                           level2, level3, miscorrect, registers
Bit 3 of both registers not reset by ``rst_n``                    reset_core, reset_axil, reset_both
IRQ_ENABLE bit 3 never written                                    registers, reset_core, reset_axil
IRQ_ENABLE bit 3 written without strobe 0                         registers
``irq`` from bits 2:0 only                                        registers
================================================================  ===========================================

Run time of the A1 bench
~~~~~~~~~~~~~~~~~~~~~~~~

The cases are folded into the runs that A0 already had. The frames sent
alone and the sweep lengthen test=registers from 15,074 to 28,648 cycles,
test=miscorrect from 28,416 to 29,680, test=reset_core from 11,274 to 13,642
and test=level2 from 7,204 to 10,740, against the bench's watchdog of 40,000
cycles. In run signoff-a1-01 the twelve runs took 3.0 s of Verilator
time together (``rtl_simulation_s``), and the bench, gatesim on both
netlists, coverage and mutants passed: lines 97.98%, branches 97.13%,
mutants 29 of 30 and 19 of 20 in control logic, with the two survivors of
A0 (the AXI4-Lite slave's response state and the RS decoder's phase). The draw of mutants did not fall on the new logic of bit 3, which
the faults above stand in for.

Checks of revision A2
~~~~~~~~~~~~~~~~~~~~~

Revision A2 is checked by A1's bench with the patch of ``eco/a2/``. The bench
expects ID 0x50520102, and its shadow of a counter restarts at each read
handshake, since every read that transfers reaches the core. test=registers
first gives every counter a count, so that its strobe checks see a clear,
and the decode deadline bench expects each counter's count since its last
read. A2's two tests run inside the twelve runs, the most that sign-off
takes:

- test=reset_axil ends with accesses withdrawn by a master reset. The
  master's reset register falls after each of the edges a0 to a4 of a write
  of 5 to IRQ_ENABLE (after a write of 0xF), and after a4 to a6 with the
  response held for two edges, and after the same edges of a read of
  FRAMES_DROPPED. The master drives on the clk falling edge after each edge.
  An access must have taken effect exactly when its VALID and READY were high
  at one edge, even where the reset dropped the response, and the bench
  requires the case of READY high without VALID to occur.
- test=registers ends with 16 frames at one every 1,184 cycles, each with a
  rejected start, while the bench reads the five counters in turn and aims
  48 more reads at the cycle of an increment. Every value read must be the
  sum of the oldest events seen at the ports and not yet read, the reads of
  each counter must add up to its events, and the bench reports the reads
  that met an increment and fails if a counter has none.

The two tests also run alone, as test=withdrawn and test=counters, which
``design.json`` does not list. They were seen to fail on revision A1's RTL
and on copies of A2's RTL with one fault each:

================================================================  ===========================================
Fault                                                             Runs that failed
================================================================  ===========================================
A1's RTL                                                          withdrawn (12 errors, the first at READY
                                                                  without VALID after a1), counters (1,848)
A2's register file behind A1's slave                              reset_axil, withdrawn
A read that restarts the counter and loses the increment of its   registers, counters (reads add up to 13 of
cycle                                                             16 starts)
The restart one cycle after the read's sample                     registers, counters
================================================================  ===========================================

The registers run now takes about 55,000 cycles, so A2's watchdog allows
64,000. Sign-off's bench, gatesim, coverage and mutants checks run the twelve
runs on the A2 RTL and netlists (run record metal-a2).

Checks of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade runs A2's bench and model, whose copies make writes for revision
A2, at the grade's period: the grade's design file gives clk 0.833 ns, and
sign-off's bench log prints it (Puttyroot-ECC design review, row G5). The
workload run then reads 4,153 MB/s and 1,770 cycles, and the power and IR
checks use its activity. ``make grade-rtl-bench`` runs the three RTL benches
on the A2 copies with ``+period_ns=0.833``. The cut-off bench reads the
period, and the schedule and hazard benches count cycles and are unchanged
by it.

``make grade-checks`` and ``make grade-eco-checks`` run A0's own checks on
both grade levels, with the grade's constraints: the floorplan check, the
four-state check of the RTL, synthesis and final netlists, the scan shift
through every chain, the Vt mix of the synthesis, placed and final
netlists, clock slew at every clock-tree pin at SS, TT and FF in both
modes, the port registers' clock arrival, the slack report, the congestion
and unit maps (with the SLVT and RVT share of each unit), the hold-buffer
report and the spare report. Three limits are new to the reports and apply
to every level: the hold-buffer report fails over 2,250 buffers or over A0's
11 on the SRAM inputs, the spare report fails unless the spares are 1 to 2%
of the standard cells, and ``make grade-paths`` fails when a class of the
plan's paths has no timed endpoint or a negative slack. Each was seen
failing on a bad input (run record grade-1200).

The grade's abstract is compared with A0's committed one by sign-off's
rebuilt check, and sign-off's frozen check holds the grade's outline, pins,
pin order and ports to A0's final DEF of ``puttyroot_eco``. The leakage
recovery level is frozen against the grade's block, as A0's is.

RTL freeze
----------

The RTL is frozen at commit fbbd761. It was first frozen at commit 2555c61,
and changed after that for the RS decoder's cycle budgets and the decode
schedule (Puttyroot-ECC design review, rows S3, S4 and T1), with CHIEN_WIDTH,
the deadline and the output latency set again. At commit fbbd761 the bench,
coverage and mutants pass, and the whole sign-off runs signoff-06 and
signoff-eco-01, and on the 48% outline signoff-08 and signoff-eco-02 and,
with the hold repair of release 1.3, signoff-09 and signoff-eco-03, passed
gate-level simulation, equivalence and the RTL comparison on both final
netlists. The one change since is the revision field of revision A0 (commit
f3893c6), whose reason is the metal revisions (section Revision field); with
it signoff-10 and signoff-eco-04 passed the same checks. A later change to
``rtl/`` needs a reason
from a report, a review or a failing test, and the same checks again.
