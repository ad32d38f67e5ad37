// Frame sequencer

module frame_sequencer
  import puttyroot_pkg::*;
#(
  // must equal RX_DELAY of stream_receiver
  parameter int RX_DELAY = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  // receiver
  input  logic        frame_start,
  input  logic [15:0] frame_seq,
  input  logic [1:0]  frame_max_level,
  input  logic        beat_slot,
  input  logic [1:0]  beat_tag,
  // The end of input is taken from the syndromes of row 63 instead.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        frame_received,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        frame_abort,
  input  logic        abort_slot,
  input  logic [1:0]  abort_tag,

  // row syndromes
  input  logic        syn_valid,
  input  logic [5:0]  syn_row,
  input  logic        syn_slot,
  input  logic [1:0]  syn_tag,
  input  logic [79:0] syn_value,

  // syndrome RAMs
  output logic        syn_ram0_ce,
  output logic        syn_ram0_we,
  output logic [6:0]  syn_ram0_addr,
  output logic [63:0] syn_ram0_wdata,
  // The zero bits at the top of both words are not read back.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] syn_ram0_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        syn_ram1_ce,
  output logic        syn_ram1_we,
  output logic [6:0]  syn_ram1_addr,
  output logic [63:0] syn_ram1_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] syn_ram1_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // BM solver jobs
  output logic        job_valid,
  input  logic        job_ready,
  output logic [79:0] job_syndromes,
  output pass_ctx_t   job_ctx,

  // Chien search results
  input  logic        result_valid,
  input  logic        result_ok,
  // Only counts of OK passes are used, and those never exceed 8.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  result_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [39:0] result_terms,
  input  pass_ctx_t   result_ctx,

  // outer RS decoder
  output logic        rs_start,
  output logic [1:0]  rs_level,
  output logic        rs_column_valid,
  output logic [9:0]  rs_column_a,
  output logic [9:0]  rs_column_b,
  output logic        rs_column_erased,
  input  logic        rs_busy,
  input  logic        rs_fix_valid,
  input  logic [5:0]  rs_fix_row,
  input  logic [9:0]  rs_fix_a,
  input  logic [9:0]  rs_fix_b,
  input  logic        rs_done,
  input  logic        rs_fail,

  // status to the corrector
  output logic        status_valid,
  output logic        status_slot,
  output logic [1:0]  status_tag,
  output logic [63:0] status_word,

  output logic        idle
);

  localparam int RESULT_DEPTH = 2;
  localparam int FIX_DEPTH = 8;
  localparam logic [10:0] AGE_AT_START = 11'(RX_DELAY + 1);
  localparam logic [10:0] AGE_LAST_PASS = 11'(DECODE_DEADLINE - 1);

  typedef enum logic [2:0] {
    SLOT_IDLE,
    SLOT_LEVEL1,
    SLOT_RS_WAIT,
    SLOT_RS_RUN,
    SLOT_FINISH
  } slot_state_t;

  typedef enum logic [1:0] {
    OP_PASS,
    OP_RESULT,
    OP_FIX,
    OP_COLUMN
  } ram_op_t;

  // frame slots
  slot_state_t slot_state [2];
  logic [1:0]  slot_tag [2];
  logic [15:0] slot_seq [2];
  logic [1:0]  slot_max_level [2];
  logic [1:0]  slot_level [2];
  logic [10:0] slot_age [2];
  logic [1:0]  slot_late;
  logic [6:0]  slot_rows [2];
  logic [6:0]  slot_next_row [2];
  logic [3:0]  slot_outstanding [2];
  logic [6:0]  slot_failed [2];
  logic [6:0]  slot_level1_failed [2];
  logic [6:0]  slot_level2_ok [2];
  logic [6:0]  slot_level3_ok [2];
  logic [15:0] slot_corrected [2];
  logic [1:0]  slot_rs_done;
  logic [1:0]  slot_rs_fail;
  logic [1:0]  slot_uncorrectable;
  logic [1:0]  slot_cut_off;
  logic [1:0]  slot_dropped;
  logic [1:0]  slot_failed_level [2];
  logic        older_slot;

  // syndrome row buffer
  logic        syn_buffer_valid;
  logic [5:0]  syn_buffer_row;
  logic        syn_buffer_slot;
  logic [1:0]  syn_buffer_tag;
  logic [79:0] syn_buffer_value;

  // RAM pipeline
  logic        read_valid;
  ram_op_t     read_op;
  logic        read_slot;
  logic [5:0]  read_row;
  logic        exec_valid;
  ram_op_t     exec_op;
  logic        exec_slot;
  logic [5:0]  exec_row;
  logic [62:0] word0;
  logic [59:0] word1;

  // job queue, entry 0 is offered to the solver
  logic [1:0]  queue_count;
  logic [79:0] queue_syndromes [2];
  logic        queue_slot [2];
  logic [1:0]  queue_tag [2];
  logic [5:0]  queue_row [2];
  logic [1:0]  queue_level [2];
  logic [1:0]  queue_undo_level [2];

  // result queue
  logic [1:0]  result_entries;
  logic        result_read;
  logic        result_write;
  pass_ctx_t   result_queue_ctx [RESULT_DEPTH];
  logic        result_queue_ok [RESULT_DEPTH];
  logic [3:0]  result_queue_count [RESULT_DEPTH];
  logic [39:0] result_queue_terms [RESULT_DEPTH];

  // fix queue
  logic [3:0]  fix_entries;
  logic [2:0]  fix_read;
  logic [2:0]  fix_write;
  logic [5:0]  fix_queue_row [FIX_DEPTH];
  logic [9:0]  fix_queue_a [FIX_DEPTH];
  logic [9:0]  fix_queue_b [FIX_DEPTH];

  // RS decoder ownership and column stream
  logic        rs_active;
  logic        rs_owner;
  logic [1:0]  rs_owner_tag;
  logic        stream_active;
  logic        stream_slot;
  logic [5:0]  stream_row;

  // slot conditions
  logic [1:0]  slot_active;
  logic [1:0]  slot_working;
  logic [1:0]  slot_open;
  logic [1:0]  slot_max_reached;
  logic [1:0]  abort_hit;
  logic        younger_slot;
  logic        current_older;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_active[s] = slot_state[s] != SLOT_IDLE;
      slot_working[s] = slot_state[s] == SLOT_LEVEL1 || slot_state[s] == SLOT_RS_WAIT || slot_state[s] == SLOT_RS_RUN;
      slot_open[s] = slot_working[s] && !slot_late[s];
      slot_max_reached[s] = slot_level[s] >= slot_max_level[s];
      abort_hit[s] = frame_abort && abort_slot == 1'(s) && slot_active[s] && abort_tag == slot_tag[s];
    end
  end

  // pick the older frame
  always_comb begin
    if (slot_active[0] && slot_active[1]) begin
      current_older = older_slot;
    end else begin
      current_older = !slot_active[0];
    end
    younger_slot = !current_older;
  end

  // result queue head
  pass_ctx_t   result_head_ctx;
  logic        result_head_ok;
  logic [3:0]  result_head_count;
  logic [39:0] result_head_terms;
  logic        result_head_alive;
  logic        result_in_flight;
  logic        result_wanted;
  logic        result_drop;
  logic        result_push;

  assign result_head_ctx = result_queue_ctx[result_read];
  assign result_head_ok = result_queue_ok[result_read];
  assign result_head_count = result_queue_count[result_read];
  assign result_head_terms = result_queue_terms[result_read];
  assign result_head_alive = slot_active[result_head_ctx.slot] && slot_tag[result_head_ctx.slot] == result_head_ctx.tag;
  assign result_in_flight = (read_valid && read_op == OP_RESULT) || (exec_valid && exec_op == OP_RESULT);
  assign result_push = result_valid && slot_active[result_ctx.slot] && slot_tag[result_ctx.slot] == result_ctx.tag;

  // fix queue head
  logic [5:0]  fix_head_row;
  logic [9:0]  fix_head_a;
  logic [9:0]  fix_head_b;
  logic        fix_owner_open;
  logic        fix_in_flight;
  logic        fix_drop;
  logic        fix_push;

  assign fix_head_row = fix_queue_row[fix_read];
  assign fix_head_a = fix_queue_a[fix_read];
  assign fix_head_b = fix_queue_b[fix_read];

  // The decoder gives its fixes while it searches and decides only at done,
  // so the queue is held until a done without fail and emptied by a fail.
  logic        fix_decided;
  logic        fix_flush;

  assign fix_owner_open = slot_open[rs_owner] && slot_tag[rs_owner] == rs_owner_tag;
  assign fix_decided = slot_rs_done[rs_owner] && !slot_rs_fail[rs_owner];
  assign fix_flush = rs_done && rs_active && rs_fail;
  assign fix_in_flight = (read_valid && read_op == OP_FIX) || (exec_valid && exec_op == OP_FIX);
  assign fix_drop = fix_entries != 0 && !fix_owner_open && !fix_in_flight;
  assign fix_push = rs_fix_valid && rs_active && fix_owner_open;

  // job queue head
  logic        queue_head_alive;
  logic        queue_drop;
  logic        job_taken;
  logic        queue_pop;
  logic        queue_push;
  logic [1:0]  queue_after_pop;

  assign queue_head_alive = slot_open[queue_slot[0]] && slot_tag[queue_slot[0]] == queue_tag[0];
  assign queue_drop = queue_count != 0 && !queue_head_alive;
  assign job_valid = queue_count != 0 && queue_head_alive;
  assign job_taken = job_valid && job_ready;
  assign queue_pop = queue_drop || (job_taken && queue_undo_level[0] == 2'd0);
  assign queue_after_pop = queue_count - 2'(queue_pop);

  assign job_syndromes = queue_syndromes[0];
  assign job_ctx.undo = queue_undo_level[0] != 2'd0;
  assign job_ctx.level = queue_undo_level[0] != 2'd0 ? queue_undo_level[0] : queue_level[0];
  assign job_ctx.tag = queue_tag[0];
  assign job_ctx.slot = queue_slot[0];
  assign job_ctx.row = queue_row[0];

  // choose the next row pass, older frame first
  logic [1:0]  level1_ready;
  logic [1:0]  fix_ready;
  logic [1:0]  pass_ready;
  logic        pass_slot;
  logic        pass_is_fix;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      level1_ready[s] = slot_state[s] == SLOT_LEVEL1 && !slot_late[s] && slot_next_row[s] < slot_rows[s];
      fix_ready[s] = fix_entries != 0 && rs_owner == 1'(s) && fix_owner_open && fix_decided;
      pass_ready[s] = level1_ready[s] || fix_ready[s];
    end
    pass_slot = pass_ready[current_older] ? current_older : younger_slot;
    pass_is_fix = fix_ready[pass_slot];
  end

  // RAM port schedule
  logic        write_back;
  logic        rmw_in_flight;
  logic [2:0]  job_reserved;
  logic [2:0]  pass_limit;
  logic        port_free;
  logic        issue_syn;
  logic        issue_result;
  logic        issue_pass;
  logic        issue_column;
  logic        issue_read;
  ram_op_t     issue_op;
  logic        issue_slot;
  logic [5:0]  issue_row;

  assign write_back = exec_valid && (exec_op == OP_RESULT || exec_op == OP_FIX);
  assign rmw_in_flight = (read_valid && (read_op == OP_RESULT || read_op == OP_FIX)) || write_back;
  assign job_reserved = 3'(queue_count) + 3'(read_valid && (read_op == OP_PASS || read_op == OP_FIX)) + 3'(exec_valid && (exec_op == OP_PASS || exec_op == OP_FIX));
  assign result_drop = result_entries != 0 && !result_head_alive && !result_in_flight;
  assign result_wanted = result_entries != 0 && result_head_alive && !rmw_in_flight;
  assign port_free = !write_back && !syn_buffer_valid;
  assign issue_syn = !write_back && syn_buffer_valid;
  assign issue_result = port_free && result_wanted;
  // Keep one job entry free for the older frame, so that its passes after an RS decode wait
  // behind at most one younger job.
  assign pass_limit = pass_slot == current_older ? 3'd2 : 3'd1;
  assign issue_pass = port_free && !result_wanted && pass_ready[pass_slot] && job_reserved < pass_limit && !(pass_is_fix && rmw_in_flight);
  assign issue_column = port_free && !result_wanted && !issue_pass && stream_active;
  assign issue_read = issue_result || issue_pass || issue_column;

  always_comb begin
    if (issue_result) begin
      issue_op = OP_RESULT;
      issue_slot = result_head_ctx.slot;
      issue_row = result_head_ctx.row;
    end else if (issue_pass && pass_is_fix) begin
      issue_op = OP_FIX;
      issue_slot = rs_owner;
      issue_row = fix_head_row;
    end else if (issue_pass) begin
      issue_op = OP_PASS;
      issue_slot = pass_slot;
      issue_row = slot_next_row[pass_slot][5:0];
    end else begin
      issue_op = OP_COLUMN;
      issue_slot = stream_slot;
      issue_row = stream_row;
    end
  end

  // new words of a result or a fix
  logic [1:0]  exec_flips;
  logic        exec_failed;
  logic [1:0]  new_flips;
  logic        new_failed;
  logic [63:0] new_word0;
  logic [63:0] new_word1;
  logic [79:0] new_syndromes;
  logic        exec_alive;
  logic        exec_open;
  logic        exec_decode;
  logic        exec_decode_ok;

  assign exec_flips = word0[61:60];
  assign exec_failed = word0[62];
  assign exec_alive = slot_active[exec_slot] && slot_tag[exec_slot] == result_head_ctx.tag;
  assign exec_open = slot_open[exec_slot];
  assign exec_decode = !result_head_ctx.undo;
  assign exec_decode_ok = exec_decode && result_head_ok;

  always_comb begin
    new_flips = exec_flips;
    new_failed = exec_failed;
    new_word1 = {4'd0, word1[59:0]};
    if (exec_op == OP_RESULT) begin
      if (result_head_ctx.undo) begin
        new_flips = 2'd0;
      end else if (result_head_ok) begin
        new_flips = result_head_ctx.level;
        new_failed = 1'b0;
      end else begin
        new_failed = 1'b1;
      end

      // outer symbols above the decoded level
      if (exec_decode_ok && result_head_ctx.level == 2'd1) begin
        new_word1[29:20] = word0[49:40] ^ result_head_terms[9:0];
        new_word1[39:30] = word0[59:50] ^ result_head_terms[19:10];
      end
      if (exec_decode_ok && result_head_ctx.level != 2'd3) begin
        new_word1[49:40] = word1[9:0] ^ result_head_terms[29:20];
        new_word1[59:50] = word1[19:10] ^ result_head_terms[39:30];
      end
    end else begin
      // add the RS fix to the two columns of this level
      if (slot_level[exec_slot] == 2'd2) begin
        new_word1[29:20] = word1[29:20] ^ fix_head_a;
        new_word1[39:30] = word1[39:30] ^ fix_head_b;
      end else begin
        new_word1[49:40] = word1[49:40] ^ fix_head_a;
        new_word1[59:50] = word1[59:50] ^ fix_head_b;
      end
    end
    new_word0 = {1'b0, new_failed, new_flips, word0[59:0]};
  end

  // error syndromes S1..S7, then S9..S15 plus the outer symbols
  logic [59:0] outer_words;

  assign outer_words = exec_op == OP_FIX ? new_word1[59:0] : word1[59:0];
  assign new_syndromes[39:0] = word0[39:0];
  assign new_syndromes[49:40] = word0[49:40] ^ outer_words[29:20];
  assign new_syndromes[59:50] = word0[59:50] ^ outer_words[39:30];
  assign new_syndromes[69:60] = outer_words[9:0] ^ outer_words[49:40];
  assign new_syndromes[79:70] = outer_words[19:10] ^ outer_words[59:50];

  assign queue_push = exec_valid && exec_open && ((exec_op == OP_PASS && word0[39:0] != 40'd0) || exec_op == OP_FIX);

  // drive both RAMs
  logic [6:0]  port_addr;
  logic        port_ce;
  logic        port_we;

  always_comb begin
    if (write_back) begin
      port_addr = {exec_slot, exec_row};
    end else if (issue_syn) begin
      port_addr = {syn_buffer_slot, syn_buffer_row};
    end else begin
      port_addr = {issue_slot, issue_row};
    end
  end

  assign port_ce = write_back || issue_syn || issue_read;
  assign port_we = write_back || issue_syn;
  assign syn_ram0_ce = port_ce;
  assign syn_ram0_we = port_we;
  assign syn_ram0_addr = port_addr;
  assign syn_ram0_wdata = write_back ? new_word0 : {4'd0, syn_buffer_value[59:0]};
  assign syn_ram1_ce = port_ce;
  assign syn_ram1_we = port_we;
  assign syn_ram1_addr = port_addr;
  assign syn_ram1_wdata = write_back ? new_word1 : {4'd0, syn_buffer_value[79:40], syn_buffer_value[79:60]};

  // RS column stream
  assign rs_column_valid = exec_valid && exec_op == OP_COLUMN;
  assign rs_column_a = rs_level == 2'd2 ? word1[29:20] : word1[49:40];
  assign rs_column_b = rs_level == 2'd2 ? word1[39:30] : word1[59:50];
  assign rs_column_erased = word0[62];

  // grant the RS decoder, older frame first
  logic [1:0]  rs_wanted;
  logic        rs_grant;
  logic        rs_grant_slot;
  logic        rs_free;

  assign rs_free = !rs_active && !rs_busy && !stream_active && fix_entries == 0;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      rs_wanted[s] = slot_state[s] == SLOT_RS_WAIT && !slot_late[s];
    end
    rs_grant_slot = rs_wanted[current_older] ? current_older : younger_slot;
    rs_grant = rs_free && rs_wanted[rs_grant_slot];
  end

  // grant the status port, older frame first
  logic [1:0]  finished;
  logic        status_grant;
  logic        status_grant_slot;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      finished[s] = slot_state[s] == SLOT_FINISH;
    end
    status_grant_slot = finished[current_older] ? current_older : younger_slot;
    status_grant = finished[status_grant_slot];
  end

  // work still in flight for each slot
  logic [1:0]  slot_clear;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_clear[s] = slot_outstanding[s] == 4'd0;
      if (queue_count != 2'd0 && queue_slot[0] == 1'(s)) begin
        slot_clear[s] = 1'b0;
      end
      if (queue_count == 2'd2 && queue_slot[1] == 1'(s)) begin
        slot_clear[s] = 1'b0;
      end
      if (read_valid && read_op != OP_COLUMN && read_slot == 1'(s)) begin
        slot_clear[s] = 1'b0;
      end
      if (exec_valid && exec_op != OP_COLUMN && exec_slot == 1'(s)) begin
        slot_clear[s] = 1'b0;
      end
    end
  end

  // buffer one syndrome row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syn_buffer_valid <= 1'b0;
    end else begin
      syn_buffer_valid <= syn_valid || (syn_buffer_valid && !issue_syn);
    end
  end

  always_ff @(posedge clk) begin
    if (syn_valid) begin
      syn_buffer_row <= syn_row;
      syn_buffer_slot <= syn_slot;
      syn_buffer_tag <= syn_tag;
      syn_buffer_value <= syn_value;
    end
  end

  // advance the RAM pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      exec_valid <= 1'b0;
      read_op <= OP_PASS;
      exec_op <= OP_PASS;
      read_slot <= 1'b0;
      exec_slot <= 1'b0;
      read_row <= 6'd0;
      exec_row <= 6'd0;
    end else begin
      read_valid <= issue_read;
      exec_valid <= read_valid;
      if (issue_read) begin
        read_op <= issue_op;
        read_slot <= issue_slot;
        read_row <= issue_row;
      end
      if (read_valid) begin
        exec_op <= read_op;
        exec_slot <= read_slot;
        exec_row <= read_row;
      end
    end
  end

  // register the read words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word0 <= 63'd0;
      word1 <= 60'd0;
    end else if (read_valid) begin
      word0 <= syn_ram0_rdata[62:0];
      word1 <= syn_ram1_rdata[59:0];
    end
  end

  // job queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_after_pop + 2'(queue_push);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_syndromes[0] <= queue_syndromes[1];
      queue_slot[0] <= queue_slot[1];
      queue_tag[0] <= queue_tag[1];
      queue_row[0] <= queue_row[1];
      queue_level[0] <= queue_level[1];
      queue_undo_level[0] <= queue_undo_level[1];
    end else if (job_taken) begin
      queue_undo_level[0] <= 2'd0;
    end
    if (queue_push) begin
      queue_syndromes[queue_after_pop[0]] <= new_syndromes;
      queue_slot[queue_after_pop[0]] <= exec_slot;
      queue_tag[queue_after_pop[0]] <= slot_tag[exec_slot];
      queue_row[queue_after_pop[0]] <= exec_row;
      queue_level[queue_after_pop[0]] <= slot_level[exec_slot];
      queue_undo_level[queue_after_pop[0]] <= exec_op == OP_FIX ? exec_flips : 2'd0;
    end
  end

  // result queue
  logic        result_pop;

  assign result_pop = result_drop || (exec_valid && exec_op == OP_RESULT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_entries <= 2'd0;
      result_read <= 1'b0;
      result_write <= 1'b0;
    end else begin
      result_entries <= result_entries + 2'(result_push) - 2'(result_pop);
      result_read <= result_read ^ result_pop;
      result_write <= result_write ^ result_push;
    end
  end

  always_ff @(posedge clk) begin
    if (result_push) begin
      result_queue_ctx[result_write] <= result_ctx;
      result_queue_ok[result_write] <= result_ok;
      result_queue_count[result_write] <= result_count[3:0];
      result_queue_terms[result_write] <= result_terms;
    end
  end

  // fix queue
  logic        fix_pop;

  assign fix_pop = fix_drop || (exec_valid && exec_op == OP_FIX);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fix_entries <= 4'd0;
      fix_read <= 3'd0;
      fix_write <= 3'd0;
    end else if (fix_flush) begin
      fix_entries <= 4'd0;
      fix_read <= fix_write;
    end else begin
      fix_entries <= fix_entries + 4'(fix_push) - 4'(fix_pop);
      fix_read <= fix_read + 3'(fix_pop);
      fix_write <= fix_write + 3'(fix_push);
    end
  end

  always_ff @(posedge clk) begin
    if (fix_push) begin
      fix_queue_row[fix_write] <= rs_fix_row;
      fix_queue_a[fix_write] <= rs_fix_a;
      fix_queue_b[fix_write] <= rs_fix_b;
    end
  end

  // RS decoder and column stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_active <= 1'b0;
      rs_owner <= 1'b0;
      rs_owner_tag <= 2'd0;
      rs_start <= 1'b0;
      rs_level <= 2'd2;
      stream_active <= 1'b0;
      stream_slot <= 1'b0;
      stream_row <= 6'd0;
    end else begin
      rs_start <= rs_grant;
      if (rs_grant) begin
        rs_active <= 1'b1;
        rs_owner <= rs_grant_slot;
        rs_owner_tag <= slot_tag[rs_grant_slot];
        rs_level <= slot_level[rs_grant_slot];
        stream_active <= 1'b1;
        stream_slot <= rs_grant_slot;
        stream_row <= 6'd0;
      end else begin
        if (rs_done) begin
          rs_active <= 1'b0;
        end
        if (issue_column) begin
          stream_row <= stream_row + 6'd1;
          if (stream_row == 6'd63) begin
            stream_active <= 1'b0;
          end
        end
      end
    end
  end

  // status to the corrector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
      status_slot <= 1'b0;
      status_tag <= 2'd0;
    end else begin
      status_valid <= status_grant;
      if (status_grant) begin
        status_slot <= status_grant_slot;
        status_tag <= slot_tag[status_grant_slot];
      end
    end
  end

  assign status_word = {
    slot_seq[status_slot],
    slot_corrected[status_slot],
    1'b0,
    slot_level3_ok[status_slot],
    1'b0,
    slot_level2_ok[status_slot],
    1'b0,
    slot_level1_failed[status_slot],
    4'd0,
    slot_failed_level[status_slot],
    slot_cut_off[status_slot],
    slot_uncorrectable[status_slot]
  };

  // order of the two frames
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_slot <= 1'b0;
    end else if (frame_start) begin
      older_slot <= !beat_slot;
    end
  end

  // per-slot state
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic start_here;
    logic row_written;
    logic pass_issued;
    logic job_handed;
    logic result_done;
    logic failed_up;
    logic failed_down;
    logic work_dropped;
    logic level1_done;
    logic level_done;

    assign start_here = frame_start && beat_slot == 1'(s);
    assign row_written = issue_syn && syn_buffer_slot == 1'(s) && syn_buffer_tag == slot_tag[s] && slot_active[s];
    assign pass_issued = issue_pass && !pass_is_fix && pass_slot == 1'(s);
    assign job_handed = job_taken && queue_slot[0] == 1'(s);
    assign result_done = exec_valid && exec_op == OP_RESULT && exec_slot == 1'(s) && exec_alive;
    assign failed_up = result_done && new_failed && !exec_failed;
    assign failed_down = result_done && !new_failed && exec_failed;
    assign work_dropped = slot_active[s] && slot_late[s] && (
      (queue_drop && queue_slot[0] == 1'(s) && queue_tag[0] == slot_tag[s]) ||
      (exec_valid && exec_slot == 1'(s) && ((exec_op == OP_PASS && word0[39:0] != 40'd0) || exec_op == OP_FIX)) ||
      (rs_owner == 1'(s) && rs_owner_tag == slot_tag[s] && (fix_drop || (rs_fix_valid && rs_active))));
    assign level1_done = slot_rows[s] == 7'd64 && slot_next_row[s] == 7'd64 && slot_clear[s];
    assign level_done = slot_rs_done[s] && fix_entries == 4'd0 && slot_clear[s];

    // counters of the status word
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_level1_failed[s] <= 7'd0;
        slot_level2_ok[s] <= 7'd0;
        slot_level3_ok[s] <= 7'd0;
        slot_corrected[s] <= 16'd0;
        slot_failed[s] <= 7'd0;
      end else if (start_here) begin
        slot_level1_failed[s] <= 7'd0;
        slot_level2_ok[s] <= 7'd0;
        slot_level3_ok[s] <= 7'd0;
        slot_corrected[s] <= 16'd0;
        slot_failed[s] <= 7'd0;
      end else if (result_done) begin
        if (!exec_decode_ok && exec_decode && result_head_ctx.level == 2'd1) begin
          slot_level1_failed[s] <= slot_level1_failed[s] + 7'd1;
        end
        if (exec_decode_ok && result_head_ctx.level == 2'd2) begin
          slot_level2_ok[s] <= slot_level2_ok[s] + 7'd1;
        end
        if (exec_decode_ok && result_head_ctx.level == 2'd3) begin
          slot_level3_ok[s] <= slot_level3_ok[s] + 7'd1;
        end
        if (result_head_ctx.undo) begin
          slot_corrected[s] <= slot_corrected[s] - 16'(result_head_count);
        end else if (result_head_ok) begin
          slot_corrected[s] <= slot_corrected[s] + 16'(result_head_count);
        end
        if (failed_up) begin
          slot_failed[s] <= slot_failed[s] + 7'd1;
        end
        if (failed_down) begin
          slot_failed[s] <= slot_failed[s] - 7'd1;
        end
      end
    end

    // passes in the solver and search
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_outstanding[s] <= 4'd0;
      end else if (start_here || abort_hit[s]) begin
        slot_outstanding[s] <= 4'd0;
      end else begin
        slot_outstanding[s] <= slot_outstanding[s] + 4'(job_handed) - 4'(result_done);
      end
    end

    // rows written and rows passed at level 1
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_rows[s] <= 7'd0;
        slot_next_row[s] <= 7'd0;
      end else if (start_here) begin
        slot_rows[s] <= 7'd0;
        slot_next_row[s] <= 7'd0;
      end else begin
        if (row_written) begin
          slot_rows[s] <= slot_rows[s] + 7'd1;
        end
        if (pass_issued) begin
          slot_next_row[s] <= slot_next_row[s] + 7'd1;
        end
      end
    end

    // frame age and deadline
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_age[s] <= 11'd0;
        slot_late[s] <= 1'b0;
      end else if (start_here) begin
        slot_age[s] <= AGE_AT_START;
        slot_late[s] <= 1'b0;
      end else if (slot_active[s]) begin
        slot_age[s] <= slot_age[s] + 11'd1;
        if (slot_working[s] && slot_age[s] == AGE_LAST_PASS) begin
          slot_late[s] <= 1'b1;
        end
      end
    end

    // RS decode outcome of this slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_rs_done[s] <= 1'b0;
        slot_rs_fail[s] <= 1'b0;
      end else if (rs_grant && rs_grant_slot == 1'(s)) begin
        slot_rs_done[s] <= 1'b0;
        slot_rs_fail[s] <= 1'b0;
      end else if (rs_done && rs_active && rs_owner == 1'(s) && fix_owner_open) begin
        slot_rs_done[s] <= 1'b1;
        slot_rs_fail[s] <= rs_fail;
      end
    end

    // work lost at the deadline
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_dropped[s] <= 1'b0;
      end else if (start_here) begin
        slot_dropped[s] <= 1'b0;
      end else if (work_dropped) begin
        slot_dropped[s] <= 1'b1;
      end
    end

    // level order
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_state[s] <= SLOT_IDLE;
        slot_tag[s] <= 2'd0;
        slot_seq[s] <= 16'd0;
        slot_max_level[s] <= 2'd1;
        slot_level[s] <= 2'd1;
        slot_uncorrectable[s] <= 1'b0;
        slot_cut_off[s] <= 1'b0;
        slot_failed_level[s] <= 2'd0;
      end else if (start_here) begin
        slot_state[s] <= SLOT_LEVEL1;
        slot_tag[s] <= beat_tag;
        slot_seq[s] <= frame_seq;
        slot_max_level[s] <= frame_max_level;
        slot_level[s] <= 2'd1;
        slot_uncorrectable[s] <= 1'b0;
        slot_cut_off[s] <= 1'b0;
        slot_failed_level[s] <= 2'd0;
      end else if (abort_hit[s]) begin
        slot_state[s] <= SLOT_IDLE;
      end else begin
        case (slot_state[s])
          SLOT_LEVEL1: begin
            if (level1_done && !slot_dropped[s] && slot_max_reached[s]) begin
              slot_state[s] <= SLOT_FINISH;
              slot_uncorrectable[s] <= slot_failed[s] != 7'd0;
              slot_failed_level[s] <= slot_failed[s] != 7'd0 ? 2'd1 : 2'd0;
            end else if (level1_done && !slot_dropped[s] && !slot_late[s]) begin
              slot_state[s] <= SLOT_RS_WAIT;
              slot_level[s] <= 2'd2;
            end else if (slot_late[s] && slot_clear[s]) begin
              slot_state[s] <= SLOT_FINISH;
              slot_uncorrectable[s] <= 1'b1;
              slot_cut_off[s] <= 1'b1;
              slot_failed_level[s] <= slot_level[s];
            end
          end
          SLOT_RS_WAIT: begin
            if (slot_late[s]) begin
              slot_state[s] <= SLOT_FINISH;
              slot_uncorrectable[s] <= 1'b1;
              slot_cut_off[s] <= 1'b1;
              slot_failed_level[s] <= slot_level[s];
            end else if (rs_grant && rs_grant_slot == 1'(s)) begin
              slot_state[s] <= SLOT_RS_RUN;
            end
          end
          SLOT_RS_RUN: begin
            if (level_done && !slot_dropped[s] && slot_rs_fail[s]) begin
              slot_state[s] <= SLOT_FINISH;
              slot_uncorrectable[s] <= 1'b1;
              slot_failed_level[s] <= slot_level[s];
            end else if (level_done && !slot_dropped[s] && slot_max_reached[s]) begin
              slot_state[s] <= SLOT_FINISH;
              slot_uncorrectable[s] <= slot_failed[s] != 7'd0;
              slot_failed_level[s] <= slot_failed[s] != 7'd0 ? slot_level[s] : 2'd0;
            end else if (level_done && !slot_dropped[s] && !slot_late[s]) begin
              slot_state[s] <= SLOT_RS_WAIT;
              slot_level[s] <= slot_level[s] + 2'd1;
            end else if (slot_late[s] && slot_clear[s] && fix_entries == 4'd0) begin
              slot_state[s] <= SLOT_FINISH;
              slot_uncorrectable[s] <= 1'b1;
              slot_cut_off[s] <= 1'b1;
              slot_failed_level[s] <= slot_level[s];
            end
          end
          SLOT_FINISH: begin
            if (status_grant && status_grant_slot == 1'(s)) begin
              slot_state[s] <= SLOT_IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // nothing changes until an input arrives
  assign idle = !slot_active[0] && !slot_active[1] && !syn_buffer_valid && !read_valid && !exec_valid && queue_count == 2'd0 && result_entries == 2'd0 && fix_entries == 4'd0 && !stream_active && !rs_start && !status_valid;

endmodule
