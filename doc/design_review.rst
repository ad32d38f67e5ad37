Puttyroot-ECC design review
===========================

The plan was reviewed before design work by reviewers who had no part in it
and who were given only the requirements and the plan. They worked concrete
cases through it and reported faults that they could show. The table keeps
each fault with its failing case, its severity, the fix taken into the plan
of record, and the bench run or flow check that must show the fix. Rows S1 to
S5 came from the design work itself. The change of the RS decoder and of the
decode schedule after the first RTL freeze was reviewed in the same way, by
a reviewer given only the requirements and the changed specification, and
its findings are rows T1 onward. The plan of revision A1, a change of
function in metal only, was reviewed the same way, and its findings are
rows A1-1 to A1-5. The plan of the 1,200 MHz speed grade was reviewed in
the same way, against the A0 floorplan, pin, clock-tree and leakage
scripts, the constraints and the bench, and its findings are rows G1 to G5.
The bench runs are named as in the
specification, section Verification, and every one of them passes on the
RTL of commit fbbd761 and, in sign-off, on its synthesized and final
netlists (run records signoff-06 and signoff-08).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A level-1 row with 5 errors gives a degree-4 locator with 2 roots, in
       data words 1 and 3. Their masks were written back before the root
       count failed the row, so the 2 stray flips reached the output. Holding
       the masks in an 8-entry queue instead deadlocked on a level-3 row with
       an error in every data word.
     - High
     - A row's masks stay pending until its root count is known and are then
       committed or dropped. The queue holds 16 word masks, and the Chien
       search starts a row only with 8 entries free and never stalls inside a
       row.
     - ``test=level1`` (rows that fail level 1 with roots in data words),
       ``test=level3`` (an error in every data word), both bit-exact
   * - R2
     - Row 20 is miscorrected at level 1, and level 2 recovers its true S9
       and S11. The undo pass, a rerun of the level-1 decode, rewrote O9 to
       O15 from the level-1 terms, and the 6-error decode then failed.
     - High
     - An undo pass writes its flips and clears the row's flips level, and
       writes nothing else.
     - ``test=miscorrect``
   * - R3
     - With a toggle handshake, after an odd number of accesses both ends are
       1. ``rst_n`` alone cleared one end, and the register file replayed the
       last write (``CTRL.enable`` = 1). ``axil_rst_n`` alone replayed a
       write-1-to-clear and lost an interrupt.
     - High
     - A request pulse of one axil_clk cycle, acted on once in its first clk
       cycle, and a reply held for two clk cycles. An access whose request
       meets the first ``rst_n`` cycle is not performed and gets SLVERR.
     - ``test=reset_core``, ``test=reset_axil``, after an odd and an even
       number of accesses, with an access in the first cycle after the reset
   * - R4
     - The worst frame of the schedule had 8 erasures and 4 miscorrected rows,
       2e + f = 16 against 8 for RS(64,56). It ended as uncorrectable at the
       level-2 RS decode, so the back-to-back run would never have loaded
       levels 2 and 3.
     - Medium
     - The worst correctable frame keeps 2e + f within 8 at level 2 and 4 at
       level 3, and the uncorrectable frame is tested on its own. Frames
       whose two columns list different rows are counted in Puttyroot-ECC
       specification, section Passes a frame needs (see S3).
     - ``test=workload`` (latency checked on every frame),
       ``test=uncorrectable``
   * - R5
     - With every row's 4 errors in words 0, 2, 4 and 6, all writes of level 1
       fall in one bank, which the data writer holds for 4 of every 9.25
       cycles. Level 1 then ends near cycle 830, not 800, and frame N's later
       levels meet frame N+1's first rows.
     - Medium
     - The schedule budgets the bank stalls, the older frame has priority on
       the BM solver and Chien search, and the schedule bounds the worst chain
       after a worst older frame. With the RS decoder of S4 and the pass
       counts of S3 and the pool waits of T1, that bound leaves 58 cycles to
       the deadline of 1,620
       at W = 64.
     - ``test=workload`` with every flip in one bank
   * - R6
     - At CHIEN_WIDTH 96, pass 0 covers sent bits 0 to 95. Errors at bits 5
       and 90 lie in two words, which one word mask cannot carry.
     - Medium
     - The search hands over its root vector with the pass's first sent bit,
       the corrector splits it into as many word masks as a pass can touch
       (two at the chosen width of 80, three at widths where a pass spans
       three words), and the queue counts word masks.
     - The bench runs at the chosen width, W = 80, and placement at W = 56,
       64, 80 and 96 (place-05, place-01, place-06, place-04)
   * - R7
     - The kit's model of fakeram_256x64 ORs each write into the old word. A
       flip from 1 to 0 is lost, and slot reuse ORs frame N+2 into frame N.
     - Medium
     - The project simulates both SRAM macros with its own overwrite models
       and never compiles the kit's.
     - ``test=level1`` (flips from 1 to 0), ``test=workload`` (slot reuse)
   * - R8
     - With the syndrome column at 30% of the width and each data bank in its
       own 10 um channel, the macro row needed about 191 um of a 190 um edge.
     - Medium
     - The data banks stand as two back-to-back pairs with their pins facing
       outward, which takes about 134 um of the edge.
     - The floorplan check in CI (orientation, pin edges, keep-outs) and the
       first placed layout's picture
   * - S1
     - Level 3 lists a row that level 2 miscorrected. An undo that reran the
       level-1 decode would not remove the level-2 flips.
     - High
     - The row flags record which level's flips are in the buffer, and the
       undo reruns that level's decode with that level's syndromes.
     - ``test=miscorrect`` (the level-2 miscorrection case)
   * - S2
     - Every path between clk and axil_clk is an ordinary single-cycle path
       without a synchronizer, but the skew between the two clock ports was
       not bounded.
     - Medium
     - The integration notes bound the skew at 40 ps in both directions at
       every corner, and the constraints add 40 ps to the setup and hold
       uncertainty of paths between the two clocks, both ways.
     - Timing sign-off at the slow and fast corners
   * - S3
     - The two columns of a level decode apart, so a level-1 miscorrection that
       leaves one of O9 and O11 right is listed by one column only. With
       2e + f of 8 in each column, level 2 can then list up to 8 rows with
       flips and need up to 16 passes, not 8.
     - Medium
     - The specification derives the worst pass counts again: 16 at level 2
       and 8 at level 3 for any frame, 16 and 4 for a correctable one. The
       schedule bound takes them, and the decode deadline and output latency
       moved to 1,620 and 1,770 cycles, with CHIEN_WIDTH at 64, where the
       bound leaves 58 cycles. The RS decoder was brought within its budgets
       (S4).
     - ``test=miscorrect`` (16 level-2 passes and split level-3 lists, alone
       and back to back), ``test=workload`` (a 16-pass frame followed by a
       worst frame), no late frame in any run
   * - S4
     - The RS decoder as first built took 231 cycles from start to done at
       level 2 and 167 at level 3, against budgets of 100 and 80. In a
       simulation of the frame sequencer with the worst correctable frames
       back to back and 10-cycle rows (W = 64), the last pass started at
       cycle 1,479, about 20 cycles before the decode deadline of 1,500.
     - Medium
     - The output latency first moved to 1,700 cycles and the deadline to
       1,600. The decoder was then rebuilt to take 100 and 80 cycles: the
       syndromes and erasure locator are built as the column streams in, the
       solver takes one step a cycle at level 3 and carries the evaluator
       along, and the search tests 8 and 16 rows a cycle. It costs about
       22,000 cells against 5,800.
     - ``test=level2``, ``test=level3``, ``test=miscorrect``,
       ``test=uncorrectable``, all bit-exact
   * - S5
     - The frame sequencer synthesizes to about 3,600 cells and the corrector
       to about 5,600, against plan estimates of 1,500 and 2,000. The
       sequencer holds two prefetched jobs of 80 bits and an 8-entry fix
       queue, and the corrector holds the queue of 16 word masks of 64 bits.
     - Low
     - None. With the RS decoder of S4 the block places about 60,000 cells
       at W = 64 (59,682 in place-15, 59,725 in place-21). The planned size
       was corrected to the synthesized count, and the core is sized at 48%
       utilization (specification, section Floorplan).
     - Run records place-width, place-15 and place-17
   * - T1
     - The corrector's mask pool of 16 entries is shared by both slots. A
       younger frame's level-1 masks, paced by the bank that its writer
       shares, can hold 12 entries when the older frame's level starts, so
       the older frame's passes wait for room and for read-modify-writes,
       which neither the bound nor the latency counted.
     - High
     - The specification states the pool and counts its waits: 42 cycles at
       the start of a level for the other frame's 12 masks, 28 cycles of
       room and 44 of drain for a pass at the deadline. The deadline moved
       to 1,620 cycles, and the output latency stays 1,770.
     - ``test=workload`` (a 16-pass frame followed by a worst frame), no
       late frame. The schedule bench measures every frame's pool waits
       (run schedule-01), but no sequence of frames reaches the waits of
       the bound
   * - T2
     - The frame's own chain took the correctable frame's 4 level-3 passes,
       but a frame whose 9-error rows level 2 miscorrects and whose level-3
       columns list different rows needs 8, and the deadline must hold for
       every frame.
     - Medium
     - The chain takes 16 and 8 passes for every frame.
     - ``test=miscorrect`` (split level-3 lists, 8 level-3 passes)
   * - T3
     - The RS decoder's column stream shares the syndrome RAMs with the
       younger frame's syndrome and symbol writes, and each lost cycle adds
       one to the decode. Fix write-back was not counted either.
     - Medium
     - The bound adds 15 cycles of gaps to the level-3 decode, when the
       younger frame is in input, and one cycle for each fix written back.
       The level-2 decode ends before the younger frame starts.
     - Schedule bench (run schedule-01), which found no gap in any column
       stream, because no level-3 decode met a younger frame's input, and
       the fixes written as their rows' passes are read, inside the passes
   * - T4
     - The specification claimed that only W = 64 meets the deadline, from
       mask counts of 8 a row at W = 80 and 96 that are 7 and 6, and from a
       comparison of a write's end with a deadline on pass starts.
     - Medium
     - The schedule is derived at W = 64 only, chosen as the width nearest
       the planned cell count, and compares the last pass start with the
       deadline.
     - Run records place-15 and place-16 (cell counts)
   * - T5
     - The two younger passes of the bound assume that the older frame has
       its next pass ready within a level.
     - Low
     - The sequencer prefetches the next two jobs, so a frame's passes of
       one level follow each other. The specification says so.
     - ``test=workload``
   * - T6
     - The level-1 length rounded 22.55 rows down, and the solver times at
       t = 6 and 8 and the first job at cycle 20 are estimates.
     - Low
     - The rows are rounded up (25 remain for a frame alone). The schedule
       bench measured every figure and step on the RTL: no estimate was low
       (solver 6, 8 and 10 cycles, first job at cycle 19), and the step table
       gained the 2 and 3 cycles of the RS decode grants, so the bound is
       1,567 with 53 cycles of margin.
     - Closed: run schedule-01 (``make schedule-bench``)
   * - T7
     - What a frame does when cut off in an RS decode or between an undo and
       its decode was not defined, and no bench run drives a frame past the
       deadline.
     - Low
     - The specification defines the cut-off cases, and where a count or a
       row's data was open, the reading taken. No valid frame reaches the
       deadline, so the deadline bench moves a chosen frame's age inside the
       RTL, with the design unchanged, and checks the beats, status and
       counters against the model's decodes under those rules.
     - Closed: ``make cutoff-bench``, 14 cases in six runs, which also kill
       the mutants at ``rtl/frame_sequencer.sv`` lines 840 and 898
   * - T8
     - The worst level-1 frame was said to have 4 errors in every row while 8
       rows fail level 1, and the RS decoder was said both to build the
       erasure locator during the stream and to run erasure steps.
     - Low
     - Both texts corrected: the failing rows carry more errors, and the
       decoder keeps the erased locators during the stream and runs the
       erasure steps in the solver.
     - None
   * - U1
     - The AXI4-Lite slave's ``SLAVE_WAIT`` state is never entered: the
       register file always replies, or holds ``core_reset``, on the clk
       edge between the two axil_clk edges of ``SLAVE_REQUEST``. A mutant
       that drops the state survives every run.
     - Low
     - None. The state stays as a guard for a slower register file.
     - Listed in the testbench notes, section Mutants
   * - U2
     - The corrector's ``out_count`` has a reset value that no output
       depends on, because it is read only while ``out_pending`` is set, and
       the frame start that sets ``out_pending`` loads it.
     - Low
     - None
     - Listed in the testbench notes, section Mutants
   * - U3
     - The RS decoder holds ``phase`` outside its solve state, where it is
       never read, and writes two terms in each level-3 step
       (``correction[4]`` and ``shadow[3]``) that the same decode never
       reads. Its stop for a decode that lists more than 2t rows and its
       root count's cap at 15 are not reached by any run, and a failing
       decode gives the same output without them.
     - Low
     - None. The stop bounds the fix queue whatever the columns hold.
     - Listed in the testbench notes, section Mutants; coverage misses the
       stop and the cap
   * - U4
     - The RS decoder is never asked for by both slots at once. A younger
       frame's first RS decode comes at least 1,776 cycles after the older
       frame's first beat, past the older frame's deadline, so the
       arbitration between the slots and a slot's wait on the busy decoder
       run in no bench, and moving a frame's age cannot reach them.
     - Low
     - None. The arbitration stays as a guard, as the older frame's
       priority on the search does.
     - Listed in the testbench notes, section Decode deadline bench
   * - A1-1
     - A cause defined on level1_failed_rows misses a level-1
       miscorrection that the outer code found: the row passes level 1 with
       a wrong correction, level1_failed_rows stays 0, and only
       level2_rows or level3_rows shows the fix.
     - Medium
     - Recovered is defined on level2_rows and level3_rows, with
       uncorrectable 0 (Puttyroot-ECC interface, section Registers).
     - A1 bench, ``test=miscorrect``: a level-1 miscorrection found at
       level 2 sets bit 3 with level1_failed_rows 0, on the A1 RTL and
       the patched netlist
   * - A1-2
     - The new write-data port register misses FF hold without a delay in
       its D path: its neighbours on ``s_axil_wdata[2:0]`` needed hold
       buffers in A0, and the spares are LVT.
     - Medium
     - Spare buffers or inverter pairs in the D path of the new register,
       as the patched database's FF timing asks.
     - FF hold at that pin in both modes, sign-off's slack on
       ``puttyroot_a1`` and the path report of the patch
   * - A1-3
     - A new flop on the gated clock leaf of another event (such as
       LAST_STATUS's gate, which the trial took) is not clocked in the
       cycles of a clear or an enable write, so it loses them.
     - High
     - Each new flop takes the clock leaf of the A0 register of its field
       (``wdata[2:0]``, ``irq_status[2:0]``, ``irq_enable[2:0]``), with
       its D logic written for that leaf's enable.
     - A1 bench, ``test=registers``: clear and enable writes in cycles
       with no status beat, on the patched netlist (sign-off's gatesim)
   * - A1-4
     - Threading a spare flop into a scan chain across gated trees adds
       shift hold misses at FF.
     - Medium
     - Each used spare flop is threaded between two flops on its own clock
       leaf, with a spare buffer in the link where shift hold at FF asks.
     - Shift hold at FF at each link (path report of the patch, sign-off's
       slack in shift mode) and the scan-shift simulation on the A1 final
       netlist
   * - A1-5
     - The proof of a patched netlist stays undecided while a new flop has
       no partner by name.
     - High
     - The A1 synthesis names each register that a spare flop takes over
       after that spare instance, and the proof is given both resets.
     - Sign-off's equiv and rtl on ``puttyroot_a1``
   * - G1
     - The floorplan holds A0's core and stops when utilization misses 48%
       by more than 0.05 points. A0 sits at 48.01%, so a netlist
       synthesized at 833 ps, with the near-critical paths upsized, has no
       passing outcome.
     - High
     - The grade has its own floorplan window of 0.5 points
       (``flow/grade_1200.tcl``) and keeps A0's synthesis settings, so its
       cell area stays within about 127 um2 of A0's. Timing is closed after
       placement by sizing and threshold voltage.
     - Floorplan log of ``puttyroot_1200`` and ``make check-floorplan`` on
       its placed DEF (48% within 0.5 points)
   * - G2
     - The pin placer runs again after scan stitching, from the new
       netlist's cells, so the grade's pins would leave A0's positions and
       ``s_axil_wdata[3]`` would join the AXI4-Lite group.
     - High
     - The floorplan copies every pin of the grade from A0's abstract
       (``views/puttyroot.lef``), by name, at A0's position, layer and
       shape, and the pin placer does not run.
     - The grade's built LEF equals A0's (sign-off's rebuilt check of
       ``puttyroot_1200_eco``), the frozen check of outline, pins, pin
       order and ports against A0's final DEF, and the
       ``s_axil_wdata[3]`` pin path against its 1,000 ps budget and FF
       hold
   * - G3
     - The syndrome RAMs' address pins need about 32 ps more at 833 ps.
       Clocking the RAMs later would need hold buffers on every input
       against the 50 ps hold time at FF.
     - Medium
     - No SRAM is clocked later than its tap three levels above the leaf
       buffers. Where legalization leaves an SRAM's inputs under 15 ps of
       hold at FF on placement wires, its chain hangs on a higher tap,
       which clocks it earlier (both syndrome RAMs, four levels above the
       leaves). The address and write paths close on the driving side.
     - Setup at SS and hold at FF on ``u_syn_ram*`` address and write pins
       (slack report of both grade levels), and the hold-buffer report's
       SRAM rows no more than A0's 11
   * - G4
     - The clock, hold, leakage, slack, A1 path and view scripts read
       ``constraints/func.sdc`` by a fixed path, so the grade's leakage
       recovery would be judged at 909 ps and its hand-off SDC would state
       909 ps.
     - High
     - Each script takes the mode's SDC from ``FUNC_SDC`` or ``SHIFT_SDC``,
       by default the block's own file, and the grade has its own SDC for
       each mode under ``constraints/1200/``.
     - ``make tapeout-check`` for A0 and A1 and their rebuilt views pass,
       and the grade's leakage report and views SDC state 833 ps
   * - G5
     - Sign-off passes the bench the period of the design file's first
       clock. A1's design file keeps 0.909 ns, so the grade's bench,
       workload, power and IR analysis would run at 1,100 MHz.
     - High
     - ``make grade-design`` writes the grade's design file with clk at
       0.833 ns and axil_clk at 1.666 ns. The grade's throughput goal is
       4,150 MB/s.
     - Sign-off's bench log prints a clk period of 0.833 ns, the
       throughput reads about 4,153 MB/s, and the power check runs on that
       workload

Not taken
---------

The 450 ps output budget was estimated to hold only while the clock insertion
delay at SS stays under about 318 ps. The port budgets count from the mean
clock arrival at the block's registers, so the insertion delay does not
consume them, and no change was made.
