Puttyroot-ECC design review
===========================

The plan was reviewed before design work by reviewers who had no part in it
and who were given only the requirements and the plan. They worked concrete
cases through it and reported faults that they could show. The table keeps
each fault with its failing case, its severity, the fix taken into the plan
of record, and the bench run or flow check that must show the fix. The bench
runs are named as in the specification, section Verification. Of these,
``test=workload`` has passed at W = 64 and 80 with the output latency of
1,600 cycles that the RTL had before the fix of S4. The other bench runs are
not recorded yet.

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
       whose two columns list different rows are described in
       Puttyroot-ECC specification, section Known limit.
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
       after a worst older frame. With the RS decoder as built, that bound
       passes the decode deadline by 17 cycles at W = 80, but it is
       pessimistic (see S4).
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
     - Low
     - None in the hardware. One such frame still ends inside the schedule,
       and a run of them can only lead to frames reported as late and
       uncorrectable, never to wrong data without the late bit.
     - Open: no bench run drives columns that list different rows yet
   * - S4
     - The RS decoder as built takes 231 cycles from start to done at level 2
       and 167 at level 3, against budgets of 100 and 80. In a simulation of
       the frame sequencer with the worst correctable frames back to back and
       10-cycle rows (W = 64), the last pass started at cycle 1,479, about 20
       cycles before the decode deadline of 1,500.
     - Medium
     - The output latency moved from 1,600 to 1,700 cycles and the decode
       deadline from 1,500 to 1,600, inside the specification's limit of
       1,780 cycles. The buffer is final by cycle 1,696.
     - ``test=workload`` (latency and bit-exact output on every frame)
   * - S5
     - The frame sequencer synthesizes to about 3,600 cells and the corrector
       to about 5,600, against plan estimates of 1,500 and 2,000. The
       sequencer holds two prefetched jobs of 80 bits and an 8-entry fix
       queue, and the corrector holds the queue of 16 word masks of 64 bits.
     - Low
     - None. The block still places near 48,000 cells at W = 80 (48,810 in
       place-06).
     - Run record place-width (cells by unit and by width)

Not taken
---------

The 450 ps output budget was estimated to hold only while the clock insertion
delay at SS stays under about 318 ps. The port budgets count from the mean
clock arrival at the block's registers, so the insertion delay does not
consume them, and no change was made.
