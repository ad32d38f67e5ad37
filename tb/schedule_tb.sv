// Decode schedule bench

module schedule_tb;

  localparam int MAX_FRAMES = 40;
  localparam int NONE = -1;

  // Slot states and RAM operations of the frame sequencer
  localparam int SLOT_IDLE = 0;
  localparam int SLOT_LEVEL1 = 1;
  localparam int SLOT_RS_WAIT = 2;
  localparam int SLOT_RS_RUN = 3;
  localparam int SLOT_FINISH = 4;
  localparam int OP_RESULT = 1;
  localparam int OP_FIX = 2;

  // Figures of the schedule
  localparam int SOLVER_T4 = 6;
  localparam int SOLVER_T6 = 10;
  localparam int SOLVER_T8 = 12;
  localparam int FIRST_JOB = 20;
  localparam int FILL = 20;
  localparam int RS_LEVEL2 = 100;
  localparam int RS_LEVEL3 = 80;
  localparam int RS_GAPS_LEVEL3 = 15;
  localparam int INTERVAL_LEVEL2 = 10;
  localparam int INTERVAL_LEVEL3 = 12;
  localparam int FIXES_LEVEL2 = 8;
  localparam int FIXES_LEVEL3 = 4;
  localparam int POOL_WAIT_LEVEL3 = 42;
  localparam int YOUNGER_PASS_LEVEL3 = 20;
  localparam int FIRST_PASS_LEAD = 12;
  localparam int LAST_BEAT = 591;
  localparam int ROW_TIME = 10;
  localparam int LAST_ROW = 15;
  localparam int PASS_RESULT = 64;
  localparam int STEP_RS2 = 102;
  localparam int STEP_RS3 = 98;

  // Rows of the step table
  localparam int ROW_LEVEL1_END = 1017;
  localparam int ROW_RS2_DONE = 1119;
  localparam int ROW_LEVEL2_DONE = 1307;
  localparam int ROW_RS3_DONE = 1405;
  localparam int ROW_LAST_PASS3 = 1505;
  localparam int ROW_POOL_WAITS3 = 1547;
  localparam int ROW_YOUNGER_PASS3 = 1567;
  localparam int ROW_DEADLINE = 1620;

  puttyroot_tb bench ();

  // Run state
  int now = 0;
  int frames = 0;
  int errors = 0;

  // Frames, numbered in order of their first beat
  int frame_begin [MAX_FRAMES];
  int frame_slot [MAX_FRAMES];
  int frame_tag [MAX_FRAMES];
  bit frame_finished [MAX_FRAMES];
  bit frame_late [MAX_FRAMES];
  int slot_frame [2] = '{NONE, NONE};
  int slot_state_before [2] = '{SLOT_IDLE, SLOT_IDLE};
  int slot_level_before [2] = '{1, 1};

  // Milestones of each frame, by level where they have one
  int first_job [MAX_FRAMES];
  int first_job_row [MAX_FRAMES];
  int level1_gap_after_input [MAX_FRAMES];
  int level1_first_after_input [MAX_FRAMES];
  int level1_rows_after_input [MAX_FRAMES];
  int level1_last_search [MAX_FRAMES];
  int level1_results_after_input [MAX_FRAMES];
  int level1_search_gap [MAX_FRAMES];
  int level1_end [MAX_FRAMES];
  int level_end [MAX_FRAMES][4];
  int jobs [MAX_FRAMES][4];
  int job_first [MAX_FRAMES][4];
  int job_last [MAX_FRAMES][4];
  int interval_max [MAX_FRAMES][4];
  int intervals_clean [MAX_FRAMES][4];
  int intervals_disturbed [MAX_FRAMES][4];
  int solver_max [MAX_FRAMES][4];
  int rs_start [MAX_FRAMES][4];
  int rs_done [MAX_FRAMES][4];
  int rs_gaps [MAX_FRAMES][4];
  int rs_listed [MAX_FRAMES][4];
  bit rs_failed [MAX_FRAMES][4];
  int fixes [MAX_FRAMES][4];
  int fix_first [MAX_FRAMES][4];
  int fix_last [MAX_FRAMES][4];
  int pool_wait [MAX_FRAMES][4];
  int pool_wait_at_last [MAX_FRAMES][4];
  int younger_wait [MAX_FRAMES][4];
  int younger_wait_at_last [MAX_FRAMES][4];
  int older_wait [MAX_FRAMES][4];
  int younger_jobs [MAX_FRAMES][4];
  int result_last [MAX_FRAMES][4];

  // Worst figures of the run
  int worst_solver [4] = '{0, 0, 0, 0};
  int worst_item [string];
  int worst_item_frame [string];

  // Job order, for the interval
  int previous_job_now [MAX_FRAMES];
  bit disturbed_since_job [MAX_FRAMES];

  // Solver job in iteration
  int solver_load_now = 0;
  int solver_load_t = 0;
  int solver_load_frame = NONE;
  bit locator_valid_before = 1'b0;

  // RS decode in flight
  int rs_frame = NONE;
  int rs_level = 0;
  int rs_columns = 0;

  // Messages
  function automatic void error(string message);
    errors++;
    $display("ERROR %0d: schedule: %s", bench.cycle, message);
  endfunction

  function automatic void keep_worst(string item, int value, int frame);
    if (!worst_item.exists(item) || value > worst_item[item]) begin
      worst_item[item] = value;
      worst_item_frame[item] = frame;
    end
  endfunction

  function automatic int frame_of(logic slot, logic [1:0] tag);
    int frame;
    frame = slot_frame[slot];
    if (frame == NONE || frame_tag[frame] != int'(tag)) return NONE;
    return frame;
  endfunction

  // Cycle of the current clk cycle, counted from a frame's first beat at the port,
  // which is cycle 0. frame_start is high in cycle 1.
  function automatic int cycle_of(int frame);
    return now - frame_begin[frame] + 1;
  endfunction

  function automatic void clear_frame(int frame);
    frame_finished[frame] = 1'b0;
    frame_late[frame] = 1'b0;
    first_job[frame] = NONE;
    first_job_row[frame] = NONE;
    level1_gap_after_input[frame] = 0;
    level1_first_after_input[frame] = NONE;
    level1_rows_after_input[frame] = 0;
    level1_last_search[frame] = NONE;
    level1_results_after_input[frame] = 0;
    level1_search_gap[frame] = 0;
    level1_end[frame] = NONE;
    previous_job_now[frame] = NONE;
    disturbed_since_job[frame] = 1'b0;
    for (int level = 0; level < 4; level++) begin
      level_end[frame][level] = NONE;
      jobs[frame][level] = 0;
      job_first[frame][level] = NONE;
      job_last[frame][level] = NONE;
      interval_max[frame][level] = 0;
      intervals_clean[frame][level] = 0;
      intervals_disturbed[frame][level] = 0;
      solver_max[frame][level] = 0;
      rs_start[frame][level] = NONE;
      rs_done[frame][level] = NONE;
      rs_gaps[frame][level] = 0;
      rs_listed[frame][level] = 0;
      rs_failed[frame][level] = 1'b0;
      fixes[frame][level] = 0;
      fix_first[frame][level] = NONE;
      fix_last[frame][level] = NONE;
      pool_wait[frame][level] = 0;
      pool_wait_at_last[frame][level] = 0;
      younger_wait[frame][level] = 0;
      younger_wait_at_last[frame][level] = 0;
      older_wait[frame][level] = 0;
      younger_jobs[frame][level] = 0;
      result_last[frame][level] = NONE;
    end
  endfunction

  function automatic int level_of(int frame);
    return int'(bench.dut.u_frame_sequencer.slot_level[frame_slot[frame]]);
  endfunction

  // Which frames hold the solver and the search
  function automatic bit holds_solver_or_search(int frame);
    if (bench.dut.u_bm_solver.held_valid
        && frame_of(bench.dut.u_bm_solver.held_ctx.slot, bench.dut.u_bm_solver.held_ctx.tag) == frame) return 1'b1;
    if ((bench.dut.u_bm_solver.running || bench.dut.u_bm_solver.locator_valid)
        && frame_of(bench.dut.u_bm_solver.ctx.slot, bench.dut.u_bm_solver.ctx.tag) == frame) return 1'b1;
    if (bench.dut.u_chien_search.pending_valid
        && frame_of(bench.dut.u_chien_search.pending_ctx.slot, bench.dut.u_chien_search.pending_ctx.tag) == frame) return 1'b1;
    return 1'b0;
  endfunction

  // Queue entries of a frame: 0 none, 1 at the head, 2 behind the head only
  function automatic int queue_place(int frame);
    int count;
    count = int'(bench.dut.u_frame_sequencer.queue_count);
    if (count >= 1 && frame_of(bench.dut.u_frame_sequencer.queue_slot[0], bench.dut.u_frame_sequencer.queue_tag[0]) == frame) return 1;
    if (count == 2 && frame_of(bench.dut.u_frame_sequencer.queue_slot[1], bench.dut.u_frame_sequencer.queue_tag[1]) == frame) return 2;
    return 0;
  endfunction

  // Sample the design once a cycle, between clk edges
  always @(negedge bench.clk) begin : watch
    logic job_taken;
    int frame;
    int other;
    int level;
    int gap;
    int state;
    int place;

    now++;

    // first beat of a frame
    if (bench.dut.frame_start) begin
      if (frames == MAX_FRAMES) begin
        error($sformatf("more than %0d frames in one run", MAX_FRAMES));
      end else begin
        frame = frames;
        frames++;
        frame_begin[frame] = now;
        frame_slot[frame] = int'(bench.dut.beat_slot);
        frame_tag[frame] = int'(bench.dut.beat_tag);
        clear_frame(frame);
        if (slot_frame[bench.dut.beat_slot] != NONE && !frame_finished[slot_frame[bench.dut.beat_slot]]) begin
          error($sformatf("frame %0d starts in slot %0d before frame %0d there finished",
                          frame, frame_slot[frame], slot_frame[bench.dut.beat_slot]));
        end
        slot_frame[bench.dut.beat_slot] = frame;
      end
    end

    // row passes start when the solver takes their job
    job_taken = bench.dut.u_frame_sequencer.job_valid && bench.dut.u_frame_sequencer.job_ready;
    if (job_taken) begin
      frame = frame_of(bench.dut.u_frame_sequencer.job_ctx.slot, bench.dut.u_frame_sequencer.job_ctx.tag);
      if (frame == NONE) begin
        error("a job of no known frame was taken");
      end else begin
        level = level_of(frame);
        jobs[frame][level]++;
        if (job_first[frame][level] == NONE) job_first[frame][level] = cycle_of(frame);
        if (level == 1 && first_job[frame] == NONE) begin
          first_job[frame] = cycle_of(frame);
          first_job_row[frame] = int'(bench.dut.u_frame_sequencer.job_ctx.row);
        end
        job_last[frame][level] = cycle_of(frame);
        pool_wait_at_last[frame][level] = pool_wait[frame][level];
        younger_wait_at_last[frame][level] = younger_wait[frame][level];

        // level-1 rows after the last input beat
        if (level == 1 && cycle_of(frame) > LAST_BEAT) begin
          if (level1_first_after_input[frame] == NONE) level1_first_after_input[frame] = cycle_of(frame);
          else if (now - previous_job_now[frame] > level1_gap_after_input[frame]) level1_gap_after_input[frame] = now - previous_job_now[frame];
        end
        if (previous_job_now[frame] != NONE && jobs[frame][level] > 1) begin
          gap = now - previous_job_now[frame];
          if (disturbed_since_job[frame]) begin
            intervals_disturbed[frame][level]++;
          end else begin
            intervals_clean[frame][level]++;
            if (gap > interval_max[frame][level]) interval_max[frame][level] = gap;
          end
        end
        previous_job_now[frame] = now;
        disturbed_since_job[frame] = 1'b0;
        for (int s = 0; s < 2; s++) begin
          other = slot_frame[s];
          if (other != NONE && other != frame && !frame_finished[other]) begin
            disturbed_since_job[other] = 1'b1;
            if (other < frame && int'(bench.dut.u_frame_sequencer.slot_state[s]) == SLOT_RS_RUN) begin
              younger_jobs[other][level_of(other)]++;
            end
          end
        end
      end
    end

    // solver time from loading a job to its locator
    if (bench.dut.u_bm_solver.load) begin
      solver_load_now = now;
      solver_load_t = 2 * int'(bench.dut.u_bm_solver.held_ctx.level) + 2;
      solver_load_frame = frame_of(bench.dut.u_bm_solver.held_ctx.slot, bench.dut.u_bm_solver.held_ctx.tag);
    end
    if (bench.dut.u_bm_solver.locator_valid && !locator_valid_before) begin
      gap = now - solver_load_now + 1;
      level = (solver_load_t - 2) / 2;
      if (gap > worst_solver[level]) worst_solver[level] = gap;
      if (solver_load_frame != NONE && gap > solver_max[solver_load_frame][level]) begin
        solver_max[solver_load_frame][level] = gap;
      end
    end
    locator_valid_before = bench.dut.u_bm_solver.locator_valid;

    // level-1 rows searched after the last input beat
    if (bench.dut.u_chien_search.start) begin
      frame = frame_of(bench.dut.u_chien_search.pending_ctx.slot, bench.dut.u_chien_search.pending_ctx.tag);
      if (frame != NONE && level_of(frame) == 1) begin
        if (cycle_of(frame) > LAST_BEAT) begin
          level1_rows_after_input[frame]++;
          if (level1_last_search[frame] != NONE && cycle_of(frame) - level1_last_search[frame] > level1_search_gap[frame]) begin
            level1_search_gap[frame] = cycle_of(frame) - level1_last_search[frame];
          end
        end
        level1_last_search[frame] = cycle_of(frame);
      end
    end

    // search waiting for room in the mask pool
    if (bench.dut.u_chien_search.pending_valid && !bench.dut.u_chien_search.credit_ok
        && (!bench.dut.u_chien_search.base_valid
            || int'(bench.dut.u_chien_search.base_pass) == bench.dut.u_chien_search.LAST_PASS)) begin
      frame = frame_of(bench.dut.u_chien_search.pending_ctx.slot, bench.dut.u_chien_search.pending_ctx.tag);
      if (frame != NONE) begin
        pool_wait[frame][level_of(frame)]++;
        disturbed_since_job[frame] = 1'b1;
      end
    end

    // passes of a level held up by the other frame
    for (int s = 0; s < 2; s++) begin
      frame = slot_frame[s];
      if (frame != NONE && !frame_finished[frame] && int'(bench.dut.u_frame_sequencer.slot_state[s]) == SLOT_RS_RUN) begin
        place = queue_place(frame);
        other = slot_frame[1 - s];
        if (other != NONE && !frame_finished[other]
            && ((place == 1 && !job_taken) || place == 2)
            && (holds_solver_or_search(other) || (place == 2))) begin
          if (other > frame) younger_wait[frame][level_of(frame)]++;
          else older_wait[frame][level_of(frame)]++;
        end
      end
    end

    // results and fixes written back
    if (bench.dut.u_frame_sequencer.exec_valid && bench.dut.u_frame_sequencer.write_back) begin
      frame = slot_frame[bench.dut.u_frame_sequencer.exec_slot];
      if (frame != NONE) begin
        level = level_of(frame);
        if (int'(bench.dut.u_frame_sequencer.exec_op) == OP_RESULT && bench.dut.u_frame_sequencer.exec_alive) begin
          result_last[frame][level] = cycle_of(frame);
          if (level == 1 && cycle_of(frame) > LAST_BEAT) level1_results_after_input[frame]++;
        end
        if (int'(bench.dut.u_frame_sequencer.exec_op) == OP_FIX) begin
          fixes[frame][level]++;
          if (fix_first[frame][level] == NONE) fix_first[frame][level] = cycle_of(frame);
          fix_last[frame][level] = cycle_of(frame);
        end
      end
    end

    // RS decode and its column stream
    if (bench.dut.u_frame_sequencer.rs_start) begin
      rs_frame = frame_of(bench.dut.u_frame_sequencer.rs_owner, bench.dut.u_frame_sequencer.rs_owner_tag);
      rs_level = int'(bench.dut.u_frame_sequencer.rs_level);
      rs_columns = 0;
      if (rs_frame == NONE) error("an RS decode of no known frame started");
      else rs_start[rs_frame][rs_level] = cycle_of(rs_frame);
    end
    if (rs_frame != NONE) begin
      if (bench.dut.u_frame_sequencer.rs_column_valid) begin
        rs_columns++;
        if (rs_columns == 64) begin
          rs_gaps[rs_frame][rs_level] = cycle_of(rs_frame) - rs_start[rs_frame][rs_level] - 65;
        end
      end
      if (bench.dut.u_frame_sequencer.rs_fix_valid && bench.dut.u_frame_sequencer.rs_active) begin
        rs_listed[rs_frame][rs_level]++;
      end
      if (bench.dut.u_frame_sequencer.rs_done && bench.dut.u_frame_sequencer.rs_active) begin
        rs_done[rs_frame][rs_level] = cycle_of(rs_frame);
        rs_failed[rs_frame][rs_level] = bench.dut.u_frame_sequencer.rs_fail;
        if (rs_columns != 64) error($sformatf("frame %0d: RS decode done after %0d of 64 rows", rs_frame, rs_columns));
        rs_frame = NONE;
      end
    end

    // ends of levels and of frames
    for (int s = 0; s < 2; s++) begin
      frame = slot_frame[s];
      state = int'(bench.dut.u_frame_sequencer.slot_state[s]);
      if (frame != NONE && !frame_finished[frame]) begin
        if (bench.dut.u_frame_sequencer.slot_late[s]) frame_late[frame] = 1'b1;
        if (slot_state_before[s] == SLOT_LEVEL1 && state != SLOT_LEVEL1) begin
          level1_end[frame] = cycle_of(frame) - 1;
          level_end[frame][1] = cycle_of(frame) - 1;
        end
        if (slot_state_before[s] == SLOT_RS_RUN && state != SLOT_RS_RUN) begin
          level_end[frame][slot_level_before[s]] = cycle_of(frame) - 1;
        end
        if (state == SLOT_FINISH || (state == SLOT_IDLE && slot_state_before[s] != SLOT_IDLE)) begin
          finish_frame(frame);
        end
      end
      slot_state_before[s] = state;
      slot_level_before[s] = int'(bench.dut.u_frame_sequencer.slot_level[s]);
    end
  end

  // Compare a milestone or an item with its figure
  function automatic void check(int frame, string item, int value, int limit);
    keep_worst(item, value, frame);
    if (value > limit) begin
      error($sformatf("%s: %s is %0d, over its figure of %0d",
                      (frame == NONE) ? "run" : $sformatf("frame %0d", frame), item, value, limit));
    end
  endfunction

  function automatic void print_milestone(int frame, string name, int value);
    $display("MILESTONE frame %0d %s %0d", frame, name, value);
  endfunction

  // A level's passes are done when its last result is written back
  function automatic int passes_done(int frame, int level);
    if (jobs[frame][level] > 0 && result_last[frame][level] != NONE) return result_last[frame][level];
    return level_end[frame][level];
  endfunction

  // Print a frame's milestones and hold them to the schedule
  function automatic void finish_frame(int frame);
    int interval_figure;
    int passes;
    int level_time;
    int fill;

    frame_finished[frame] = 1'b1;
    print_milestone(frame, "first_level1_job", first_job[frame]);
    print_milestone(frame, "first_level1_row", first_job_row[frame]);
    print_milestone(frame, "level1_passes", jobs[frame][1]);
    print_milestone(frame, "level1_end", level1_end[frame]);
    print_milestone(frame, "level1_pool_wait", pool_wait[frame][1]);
    print_milestone(frame, "level1_first_job_after_input", level1_first_after_input[frame]);
    print_milestone(frame, "level1_gap_after_input", level1_gap_after_input[frame]);
    print_milestone(frame, "level1_rows_searched_after_input", level1_rows_after_input[frame]);
    print_milestone(frame, "level1_search_gap_after_input", level1_search_gap[frame]);
    print_milestone(frame, "level1_rows_done_after_input", level1_results_after_input[frame]);
    print_milestone(frame, "level1_last_search_to_end", level1_end[frame] - level1_last_search[frame]);
    for (int level = 1; level <= 3; level++) begin
      if (solver_max[frame][level] != 0) print_milestone(frame, $sformatf("solver_t%0d", 2 * level + 2), solver_max[frame][level]);
    end
    // The first job's figure is for a frame whose row 0 needs a pass.
    if (first_job_row[frame] == 0) check(frame, "first level-1 job", first_job[frame], FIRST_JOB);
    check(frame, "level 1 end", level1_end[frame], ROW_LEVEL1_END);
    check(frame, "level 1 end less the rows done after input at the row time", level1_end[frame]
          - level1_results_after_input[frame] * ROW_TIME, LAST_BEAT + 1 + LAST_ROW);
    keep_worst("level 1 end less the rows searched after input at the row time", level1_end[frame]
               - level1_rows_after_input[frame] * ROW_TIME, frame);

    for (int level = 2; level <= 3; level++) begin
      if (rs_start[frame][level] == NONE) continue;
      print_milestone(frame, $sformatf("rs%0d_start", level), rs_start[frame][level]);
      print_milestone(frame, $sformatf("rs%0d_done", level), rs_done[frame][level]);
      print_milestone(frame, $sformatf("rs%0d_time", level), rs_done[frame][level] - rs_start[frame][level]);
      print_milestone(frame, $sformatf("rs%0d_gaps", level), rs_gaps[frame][level]);
      print_milestone(frame, $sformatf("rs%0d_listed", level), rs_listed[frame][level]);
      print_milestone(frame, $sformatf("rs%0d_failed", level), rs_failed[frame][level]);
      print_milestone(frame, $sformatf("fixes%0d_written", level), fixes[frame][level]);
      print_milestone(frame, $sformatf("fixes%0d_first", level), fix_first[frame][level]);
      print_milestone(frame, $sformatf("fixes%0d_last", level), fix_last[frame][level]);
      print_milestone(frame, $sformatf("level%0d_passes", level), jobs[frame][level]);
      print_milestone(frame, $sformatf("level%0d_first_pass", level), job_first[frame][level]);
      print_milestone(frame, $sformatf("level%0d_last_pass", level), job_last[frame][level]);
      print_milestone(frame, $sformatf("level%0d_last_result", level), result_last[frame][level]);
      print_milestone(frame, $sformatf("level%0d_end", level), level_end[frame][level]);
      if (jobs[frame][level] > 0) begin
        print_milestone(frame, $sformatf("level%0d_last_pass_to_result", level),
                        result_last[frame][level] - job_last[frame][level]);
        check(frame, "last pass start to its result", result_last[frame][level] - job_last[frame][level], PASS_RESULT);
      end
      print_milestone(frame, $sformatf("level%0d_interval", level), interval_max[frame][level]);
      print_milestone(frame, $sformatf("level%0d_intervals_clean", level), intervals_clean[frame][level]);
      print_milestone(frame, $sformatf("level%0d_intervals_disturbed", level), intervals_disturbed[frame][level]);
      print_milestone(frame, $sformatf("level%0d_pool_wait", level), pool_wait_at_last[frame][level]);
      print_milestone(frame, $sformatf("level%0d_younger_wait", level), younger_wait_at_last[frame][level]);
      print_milestone(frame, $sformatf("level%0d_older_wait", level), older_wait[frame][level]);
      print_milestone(frame, $sformatf("level%0d_younger_jobs", level), younger_jobs[frame][level]);

      // items
      check(frame, $sformatf("level-%0d RS decode less gaps", level),
            rs_done[frame][level] - rs_start[frame][level] - rs_gaps[frame][level], (level == 2) ? RS_LEVEL2 : RS_LEVEL3);
      if (level == 3) check(frame, "level-3 RS column gaps", rs_gaps[frame][level], RS_GAPS_LEVEL3);
      else keep_worst("level-2 RS column gaps", rs_gaps[frame][level], frame);
      check(frame, $sformatf("level-%0d fix writes", level), fixes[frame][level], (level == 2) ? FIXES_LEVEL2 : FIXES_LEVEL3);
      interval_figure = (level == 2) ? INTERVAL_LEVEL2 : INTERVAL_LEVEL3;
      check(frame, $sformatf("level-%0d interval", level), interval_max[frame][level], interval_figure);
      if (level == 3) begin
        check(frame, "level-3 mask-pool wait", pool_wait_at_last[frame][level], POOL_WAIT_LEVEL3);
        check(frame, "level-3 wait for the younger frame", younger_wait_at_last[frame][level], YOUNGER_PASS_LEVEL3);
      end else begin
        keep_worst("level-2 mask-pool wait", pool_wait_at_last[frame][level], frame);
        check(frame, "level-2 wait for the younger frame", younger_wait_at_last[frame][level], 0);
      end
      keep_worst($sformatf("level-%0d wait for the older frame", level), older_wait[frame][level], frame);

      // The fill is what is left of a level after its RS decode, its fix writes and
      // its passes at the interval figure, less the waits counted above.
      passes = jobs[frame][level];
      if (passes > 0 && result_last[frame][level] != NONE) begin
        level_time = result_last[frame][level] - rs_done[frame][level];
        fill = level_time - fixes[frame][level] - passes * interval_figure
               - pool_wait[frame][level] - younger_wait[frame][level] - older_wait[frame][level];
        print_milestone(frame, $sformatf("level%0d_fill", level), fill);
        check(frame, $sformatf("level-%0d fill", level), fill, FILL);
      end

      // steps of the table that follow the level before
      if (level == 2) begin
        check(frame, "level-2 RS decode done after level 1", rs_done[frame][level] - level1_end[frame], STEP_RS2);
      end else begin
        check(frame, "level-3 RS decode done after level 2", rs_done[frame][level] - passes_done(frame, 2), STEP_RS3);
      end
      if (level == 3 && passes > 0) begin
        check(frame, "last level-3 pass start after RS decode done, less waits", job_last[frame][level]
              - rs_done[frame][level] - pool_wait_at_last[frame][level] - younger_wait_at_last[frame][level]
              - older_wait[frame][level], fixes[frame][level] + FIRST_PASS_LEAD + (passes - 1) * INTERVAL_LEVEL3);
      end

      // A fix is written as its row's pass is read, so the fixes lie among the passes.
      if (fix_last[frame][level] != NONE) begin
        if (job_last[frame][level] == NONE) begin
          error($sformatf("frame %0d: level-%0d fixes written back with no pass", frame, level));
        end else begin
          check(frame, $sformatf("level-%0d fixes written back, to the last pass start", level),
                fix_last[frame][level], job_last[frame][level]);
        end
      end

      // rows of the step table
      if (level == 2) begin
        check(frame, "level-2 RS decode done", rs_done[frame][level], ROW_RS2_DONE);
        check(frame, "level-2 passes done", passes_done(frame, 2), ROW_LEVEL2_DONE);
      end else begin
        check(frame, "level-3 RS decode done", rs_done[frame][level], ROW_RS3_DONE);
        if (passes > 0) begin
          check(frame, "last level-3 pass start less waits", job_last[frame][level]
                - pool_wait_at_last[frame][level] - younger_wait_at_last[frame][level], ROW_LAST_PASS3);
          check(frame, "last level-3 pass start less the younger frame's pass", job_last[frame][level]
                - younger_wait_at_last[frame][level], ROW_POOL_WAITS3);
          check(frame, "last level-3 pass start", job_last[frame][level], ROW_YOUNGER_PASS3);
        end
      end
    end

    // every pass inside the deadline
    for (int level = 1; level <= 3; level++) begin
      if (job_last[frame][level] != NONE) check(frame, "last pass start", job_last[frame][level], ROW_DEADLINE - 1);
    end
    if (frame_late[frame]) error($sformatf("frame %0d reached the decode deadline", frame));
  endfunction

  // Worst figures and verdict
  final begin
    string items [$];
    for (int frame = 0; frame < frames; frame++) begin
      if (!frame_finished[frame]) error($sformatf("frame %0d never finished its decode", frame));
    end
    if (frames == 0) error("no frame was decoded");
    for (int level = 1; level <= 3; level++) begin
      $display("WORST solver_t%0d %0d", 2 * level + 2, worst_solver[level]);
    end
    check(NONE, "solver cycles at t = 4", worst_solver[1], SOLVER_T4);
    check(NONE, "solver cycles at t = 6", worst_solver[2], SOLVER_T6);
    check(NONE, "solver cycles at t = 8", worst_solver[3], SOLVER_T8);
    foreach (worst_item[item]) begin
      if (worst_item_frame[item] == NONE) $display("WORST %s: %0d", item, worst_item[item]);
      else $display("WORST %s: %0d (frame %0d)", item, worst_item[item], worst_item_frame[item]);
    end
    if (bench.error_count != 0) error($sformatf("the port checks found %0d errors", bench.error_count));
    $display("schedule: %0d frames, %0d errors", frames, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("schedule bench failed");
    end
  end

endmodule
