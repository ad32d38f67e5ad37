// Decode deadline testbench

module cutoff_tb;

  import puttyroot_model_pkg::*;

  localparam int FRAME_BEATS = 592;
  localparam int OUTPUT_BEATS = 513;
  localparam int OUTPUT_LATENCY = 1770;
  localparam int DECODE_DEADLINE = 1620;
  localparam int FRAME_SPACING = 1300;
  localparam int FIRST_START = 200;
  localparam int MAX_FRAMES = 6;
  localparam int MAX_PASSES = 160;
  localparam int PRINT_LIMIT = 40;
  localparam int ACCESS_TIMEOUT = 100;
  localparam int NONE = -1;

  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h08;
  localparam logic [7:0] ADDR_FRAMES_ACCEPTED = 8'h10;
  localparam logic [7:0] ADDR_FRAMES_UNCORR = 8'h18;
  localparam logic [7:0] ADDR_ROWS_FAILED = 8'h1C;
  localparam logic [7:0] ADDR_BITS_CORRECTED = 8'h20;
  localparam logic [7:0] ADDR_LAST_STATUS = 8'h24;

  // Slot states of the frame sequencer, in the order of its enumeration
  localparam int STATE_LEVEL1 = 1;
  localparam int STATE_RS_WAIT = 2;
  localparam int STATE_RS_RUN = 3;

  // Where a frame is cut off
  localparam int CUT_NONE = 0;
  localparam int CUT_PASS = 1;
  localparam int CUT_LEVEL_END = 2;
  localparam int CUT_RS_RUN = 3;

  // Frame recipes
  localparam int RECIPE_LEVEL1 = 0;
  localparam int RECIPE_LEVELS = 1;
  localparam int RECIPE_LEVEL1_GOOD = 2;

  // Ports
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic irq;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  puttyroot dut (
    .clk(clk),
    .axil_clk(axil_clk),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "";
  int unsigned seed = 1;
  int unsigned random_state = 32'h1234_5678;
  int error_count = 0;
  real period_ns = 0.909;
  realtime high_time;
  realtime low_time;
  int cycle = 0;

  // Clocks; axil_clk toggles on every clk rising edge, so their rising edges align
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_time = $floor(period_ns * 500.0) / 1000.0;
    low_time = period_ns - high_time;
    forever begin
      #(low_time);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      cycle = cycle + 1;
      #(high_time);
      clk = 1'b0;
    end
  end

  // Messages
  function automatic void fail(string message);
    error_count++;
    if (error_count <= PRINT_LIMIT) begin
      $display("ERROR %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("%8d %s: %s", cycle, test_name, message);
  endfunction

  // Random numbers (xorshift)
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // Miscorrection patterns: lines 'errors N s1 .. sN', up to 8 patterns of up to 8 bits
  int level1_patterns [8][8];
  int level2_patterns [8][8];

  function automatic void read_patterns(string path, bit second);
    int file;
    string line;
    int count;
    int positions [8];
    int index;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    index = 0;
    while (!$feof(file) && index < 8) begin
      line = "";
      void'($fgets(line, file));
      count = 0;
      if (line.len() > 7 && line.substr(0, 6) == "errors ") begin
        for (int k = 0; k < 8; k++) positions[k] = NONE;
        void'($sscanf(line, "errors %d %d %d %d %d %d %d %d %d", count, positions[0], positions[1],
                      positions[2], positions[3], positions[4], positions[5], positions[6], positions[7]));
        if (count < 1 || count > 8) begin
          fail($sformatf("%s: cannot read '%s'", path, line));
        end
        for (int k = 0; k < 8; k++) begin
          if (second) begin
            level2_patterns[index][k] = (k < count) ? positions[k] : NONE;
          end else begin
            level1_patterns[index][k] = (k < count) ? positions[k] : NONE;
          end
        end
        index++;
      end
    end
    $fclose(file);
    if (index == 0) begin
      fail($sformatf("%s: no pattern read", path));
    end
  endfunction

  // Frame construction
  function automatic void add_errors(ref frame_beats_t beats, input int row, input int count, input bit even_words);
    bit [591:0] chosen;
    int position;
    chosen = '0;
    while (count > 0) begin
      position = even_words ? 128 * random_below(4) + random_below(64) : random_below(FRAME_BEATS);
      if (!chosen[position]) begin
        chosen[position] = 1'b1;
        flip_bit(beats, row, position);
        count--;
      end
    end
  endfunction

  function automatic void add_pattern(ref frame_beats_t beats, input int row, input bit second, input int index);
    int position;
    for (int k = 0; k < 8; k++) begin
      position = second ? level2_patterns[index][k] : level1_patterns[index][k];
      if (position != NONE) begin
        flip_bit(beats, row, position);
      end
    end
  endfunction

  // The level-1 frame has 4 errors in the even data words of every row, and
  // 6 errors in 8 rows so that some level-1 decodes fail. The frame of all
  // levels has a row that level 1 miscorrects (row 10), two erasures of 5 and
  // 6 errors (rows 20 and 33), two rows that fail level 1 and that level 2
  // miscorrects (rows 45 and 52), and 2 to 4 errors in rows 3, 15, 27, 40, 58
  // and 61.
  function automatic frame_beats_t build_frame(int recipe);
    frame_data_t data;
    frame_beats_t beats;
    int light_rows [6] = '{3, 15, 27, 40, 58, 61};
    for (int i = 0; i < 512; i++) begin
      data[i] = {next_random(), next_random()};
    end
    beats = encode_frame(data);
    if (recipe == RECIPE_LEVEL1 || recipe == RECIPE_LEVEL1_GOOD) begin
      for (int r = 0; r < 64; r++) begin
        if (r % 8 == 5 && recipe == RECIPE_LEVEL1) begin
          add_errors(beats, r, 6, 1'b0);
        end else begin
          add_errors(beats, r, 4, 1'b1);
        end
      end
    end else begin
      add_pattern(beats, 10, 1'b0, 0);
      add_errors(beats, 20, 5, 1'b0);
      add_errors(beats, 33, 6, 1'b0);
      add_pattern(beats, 45, 1'b1, 0);
      add_pattern(beats, 52, 1'b1, 1);
      for (int k = 0; k < 6; k++) begin
        add_errors(beats, light_rows[k], 2 + random_below(3), 1'b0);
      end
    end
    return beats;
  endfunction

  // Decode with a cut-off
  // Row passes are taken in the order of Puttyroot-ECC specification, section
  // Decoding. Only the first pass_limit passes start (all when negative). A
  // pass that starts finishes. At rs_cut_level the RS decode of that level
  // never gives its fixes. A frame that loses work at the deadline ends
  // uncorrectable and late, with failed_level the level it was in.
  typedef struct packed {
    logic undo;
    logic [1:0] level;
    logic [5:0] row;
  } pass_t;

  pass_t model_passes [MAX_PASSES];
  int model_pass_count;
  int model_cut_level;
  string model_reason;

  function automatic bit take_pass(int pass_limit, bit undo, int level, int row);
    if (pass_limit >= 0 && model_pass_count >= pass_limit) begin
      return 1'b0;
    end
    model_passes[model_pass_count] = {undo, 2'(level), 6'(row)};
    model_pass_count++;
    return 1'b1;
  endfunction

  function automatic frame_output_t cut_decode(frame_beats_t beats, int max_level, int sequence_number,
                                               int pass_limit, int rs_cut_level);
    row_bits_t rows [64];
    syndromes_t received [64];
    logic [39:0] outer [64];
    int flips_level [64];
    bit failed [64];
    row_result_t result;
    column_t column_a;
    column_t column_b;
    column_t fix_a;
    column_t fix_b;
    logic [63:0] erased;
    logic [63:0] rows_a;
    logic [63:0] rows_b;
    logic [63:0] listed;
    bit columns_ok;
    bit uncorrectable;
    bit late;
    bit finished;
    int last_level;
    int failed_level;
    int level1_failed;
    int level2_rows;
    int level3_rows;
    int corrected;
    int first;
    int undo_level;
    logic [63:0] status;
    frame_output_t out;

    last_level = (max_level >= 3) ? 3 : ((max_level == 2) ? 2 : 1);
    model_pass_count = 0;
    model_cut_level = 0;
    model_reason = "not cut off";
    uncorrectable = 1'b0;
    late = 1'b0;
    finished = 1'b0;
    failed_level = 0;
    level1_failed = 0;
    level2_rows = 0;
    level3_rows = 0;
    corrected = 0;

    // read rows and received syndromes
    for (int r = 0; r < 64; r++) begin
      rows[r] = row_of_frame(beats, r);
      received[r] = syndromes_of_row(rows[r]);
      outer[r] = received[r][79:40];
      flips_level[r] = 0;
      failed[r] = 1'b0;
    end

    // level-1 passes of rows with nonzero S1..S7
    for (int r = 0; r < 64 && !finished; r++) begin
      if (received[r][39:0] != '0) begin
        if (!take_pass(pass_limit, 1'b0, 1, r)) begin
          finished = 1'b1;
          late = 1'b1;
          failed_level = 1;
          model_reason = $sformatf("level-1 passes dropped from row %0d", r);
        end else begin
          result = decode_row(level_syndromes(received[r], outer[r], 1), 4);
          if (result.ok) begin
            rows[r][511:0] = rows[r][511:0] ^ result.roots[511:0];
            flips_level[r] = 1;
            outer[r] = received[r][79:40] ^ result.terms;
            corrected = corrected + int'(result.count);
          end else begin
            failed[r] = 1'b1;
            level1_failed = level1_failed + 1;
          end
        end
      end
    end
    if (!finished && last_level == 1 && level1_failed > 0) begin
      uncorrectable = 1'b1;
      failed_level = 1;
    end

    for (int level = 2; level <= last_level && !finished; level++) begin
      // The last pass of the level below started in the deadline's last
      // cycle, so the frame is still in that level when the RS decode is lost.
      if (pass_limit >= 0 && model_pass_count >= pass_limit) begin
        finished = 1'b1;
        late = 1'b1;
        failed_level = level - 1;
        model_reason = $sformatf("level-%0d RS decode lost behind the last level-%0d pass", level, level - 1);
        break;
      end
      if (level == rs_cut_level) begin
        finished = 1'b1;
        late = 1'b1;
        failed_level = level;
        model_reason = $sformatf("level-%0d RS decode lost", level);
        break;
      end

      // decode both outer columns
      first = (level == 2) ? 0 : 20;
      for (int r = 0; r < 64; r++) begin
        erased[r] = failed[r];
        column_a[r] = outer[r][first +: 10];
        column_b[r] = outer[r][first + 10 +: 10];
      end
      columns_ok = rs_decode_column(column_a, erased, (level == 2) ? 8 : 4, fix_a, rows_a);
      if (columns_ok) begin
        columns_ok = rs_decode_column(column_b, erased, (level == 2) ? 8 : 4, fix_b, rows_b);
      end
      if (!columns_ok) begin
        uncorrectable = 1'b1;
        failed_level = level;
        finished = 1'b1;
        break;
      end
      listed = erased | rows_a | rows_b;
      model_cut_level = level;
      for (int r = 0; r < 64; r++) begin
        outer[r][first +: 10] = outer[r][first +: 10] ^ fix_a[r];
        outer[r][first + 10 +: 10] = outer[r][first + 10 +: 10] ^ fix_b[r];
      end

      // undo and decode listed rows in row order
      for (int r = 0; r < 64 && !finished; r++) begin
        if (listed[r]) begin
          if (flips_level[r] != 0) begin
            undo_level = flips_level[r];
            if (!take_pass(pass_limit, 1'b1, undo_level, r)) begin
              finished = 1'b1;
            end else begin
              result = decode_row(level_syndromes(received[r], outer[r], undo_level), 2 * undo_level + 2);
              if (!result.ok) begin
                fail($sformatf("model: undo pass of row %0d at level %0d is not ok", r, undo_level));
              end
              rows[r][511:0] = rows[r][511:0] ^ result.roots[511:0];
              corrected = corrected - int'(result.count);
              flips_level[r] = 0;
            end
          end
          if (!finished && !take_pass(pass_limit, 1'b0, level, r)) begin
            finished = 1'b1;
          end
          if (finished) begin
            late = 1'b1;
            failed_level = level;
            model_reason = $sformatf("level-%0d passes dropped from row %0d", level, r);
          end else begin
            result = decode_row(level_syndromes(received[r], outer[r], level), 2 * level + 2);
            if (result.ok) begin
              rows[r][511:0] = rows[r][511:0] ^ result.roots[511:0];
              flips_level[r] = level;
              failed[r] = 1'b0;
              corrected = corrected + int'(result.count);
              if (level == 2) begin
                outer[r][39:20] = received[r][79:60] ^ result.terms[39:20];
                level2_rows = level2_rows + 1;
              end else begin
                level3_rows = level3_rows + 1;
              end
            end else begin
              failed[r] = 1'b1;
            end
          end
        end
      end

      if (!finished && level == last_level) begin
        for (int r = 0; r < 64; r++) begin
          if (failed[r]) begin
            uncorrectable = 1'b1;
            failed_level = level;
          end
        end
      end
    end

    // output beats and status
    for (int r = 0; r < 64; r++) begin
      for (int w = 0; w < 8; w++) begin
        out[8 * r + w] = rows[r][64 * w +: 64];
      end
    end
    status = '0;
    status[0] = uncorrectable || late;
    status[1] = late;
    status[3:2] = 2'(failed_level);
    status[14:8] = 7'(level1_failed);
    status[22:16] = 7'(level2_rows);
    status[30:24] = 7'(level3_rows);
    status[47:32] = 16'(corrected);
    status[63:48] = 16'(sequence_number);
    out[512] = status;
    return out;
  endfunction

  // Frames of the run
  string frame_label [MAX_FRAMES];
  frame_beats_t frame_beats [MAX_FRAMES];
  frame_output_t frame_expected [MAX_FRAMES];
  int frame_max_level [MAX_FRAMES];
  int frame_start [MAX_FRAMES];
  int frame_cut [MAX_FRAMES];
  int frame_cut_level [MAX_FRAMES];
  int frame_cut_undo [MAX_FRAMES];
  int frame_cut_ordinal [MAX_FRAMES];
  int frame_cut_after [MAX_FRAMES];
  int frame_cut_delay [MAX_FRAMES];
  int frame_case_state [MAX_FRAMES];
  bit frame_drops [MAX_FRAMES];
  int frame_slot [MAX_FRAMES];
  int frame_tag [MAX_FRAMES];
  int frame_errors [MAX_FRAMES];
  bit frame_forced [MAX_FRAMES];
  int frame_deadline_cycle [MAX_FRAMES];
  int frame_state_at_cut [MAX_FRAMES];
  bit frame_rs_running_at_cut [MAX_FRAMES];
  bit frame_rs_done_at_cut [MAX_FRAMES];
  int frame_pass_limit [MAX_FRAMES];
  int frame_model_passes [MAX_FRAMES];
  int frame_rs_cut_level [MAX_FRAMES];
  int frame_matches [MAX_FRAMES];
  pass_t frame_passes [MAX_FRAMES][MAX_PASSES];
  int frame_pass_count [MAX_FRAMES];
  pass_t plan_passes [MAX_FRAMES][MAX_PASSES];
  int plan_pass_count [MAX_FRAMES];
  string frame_reason [MAX_FRAMES];
  int frame_count = 0;
  int frames_started = 0;
  int frames_sent = 0;

  function automatic void add_frame(string label, int recipe, int max_level, int cut, int level = 0,
                                    int undo = 0, int ordinal = 0, int after = 0, int delay = 0,
                                    int case_state = 0, bit drops = 1'b1);
    int f;
    f = frame_count;
    frame_label[f] = label;
    frame_beats[f] = build_frame(recipe);
    frame_max_level[f] = max_level;
    frame_start[f] = FIRST_START + FRAME_SPACING * f;
    frame_cut[f] = cut;
    frame_cut_level[f] = level;
    frame_cut_undo[f] = undo;
    frame_cut_ordinal[f] = ordinal;
    frame_cut_after[f] = after;
    frame_cut_delay[f] = delay;
    frame_case_state[f] = case_state;
    frame_drops[f] = drops;
    frame_slot[f] = NONE;
    frame_errors[f] = 0;
    frame_forced[f] = 1'b0;
    frame_deadline_cycle[f] = NONE;
    frame_state_at_cut[f] = NONE;
    frame_matches[f] = 0;
    frame_pass_count[f] = 0;
    frame_pass_limit[f] = NONE;
    frame_rs_cut_level[f] = 0;

    // The frame's full decode gives its pass plan, and must equal the model's.
    frame_expected[f] = cut_decode(frame_beats[f], max_level, f, NONE, 0);
    plan_pass_count[f] = model_pass_count;
    for (int k = 0; k < model_pass_count; k++) begin
      plan_passes[f][k] = model_passes[k];
    end
    if (frame_expected[f] != decode_frame(frame_beats[f], max_level, f)) begin
      fail($sformatf("frame %0d: decode without a cut-off differs from the model's decode_frame", f));
    end
    // a negative ordinal counts back from the level's last pass of that kind
    if (ordinal < 0) begin
      for (int k = 0; k < plan_pass_count[f]; k++) begin
        if (int'(plan_passes[f][k].level) == level && int'(plan_passes[f][k].undo) == undo) begin
          ordinal++;
        end
      end
      frame_cut_ordinal[f] = ordinal;
    end
    note($sformatf("frame %0d (%s): max_level %0d, %0d passes planned, full decode status %h", f, label,
                   max_level, plan_pass_count[f], frame_expected[f][512]));
    frame_count++;
  endfunction

  function automatic string pass_name(pass_t pass);
    return $sformatf("%s level-%0d pass of row %0d", pass.undo ? "undo" : "decode", pass.level, pass.row);
  endfunction

  // Stream driver; beat 0 of frame f is sampled on edge frame_start[f]
  int driver_frame = NONE;
  int driver_beat = 0;

  always @(negedge clk) begin : stream_driver
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    if (driver_frame == NONE && frames_started < frame_count && frame_start[frames_started] == cycle + 1) begin
      driver_frame = frames_started;
      driver_beat = 0;
      frames_started++;
    end
    if (driver_frame != NONE) begin
      s_axis_tvalid = 1'b1;
      s_axis_tuser = (driver_beat == 0);
      s_axis_tlast = (driver_beat == FRAME_BEATS - 1);
      s_axis_tdata = frame_beats[driver_frame][driver_beat];
      driver_beat++;
      if (driver_beat == FRAME_BEATS) begin
        driver_frame = NONE;
      end
    end
  end

  // Force a slot's age
  // The bench writes the frame sequencer's age counter between clock edges.
  // The counter is read only by its own register, so the write moves the
  // deadline and nothing else.
  function automatic void force_age(int slot, int value);
    if (slot == 0) begin
      dut.u_frame_sequencer.slot_age[0] = 11'(value);
    end else begin
      dut.u_frame_sequencer.slot_age[1] = 11'(value);
    end
  endfunction

  function automatic bit slot_level_done(int slot, int level);
    if (level == 1) begin
      return slot == 0 ? dut.u_frame_sequencer.g_slot[0].level1_done : dut.u_frame_sequencer.g_slot[1].level1_done;
    end
    return slot == 0 ? dut.u_frame_sequencer.g_slot[0].level_done : dut.u_frame_sequencer.g_slot[1].level_done;
  endfunction

  function automatic int frame_of_slot(int slot, int tag);
    for (int f = frame_count - 1; f >= 0; f--) begin
      if (frame_slot[f] == slot && frame_tag[f] == tag) return f;
    end
    return NONE;
  endfunction

  // Sequencer monitor: frame slots, pass starts, cut-off events
  int next_slot_frame = 0;

  always @(negedge clk) begin : sequencer_monitor
    int f;
    int slot;
    int state;
    pass_t pass;
    bit event_now;

    // slot and tag of each accepted frame
    if (dut.u_frame_sequencer.frame_start) begin
      if (next_slot_frame < frame_count) begin
        frame_slot[next_slot_frame] = int'(dut.u_frame_sequencer.beat_slot);
        frame_tag[next_slot_frame] = int'(dut.u_frame_sequencer.beat_tag);
        next_slot_frame++;
      end
    end

    // pass starts at the BM solver
    if (dut.u_frame_sequencer.job_valid && dut.u_frame_sequencer.job_ready) begin
      f = frame_of_slot(int'(dut.u_frame_sequencer.job_ctx.slot), int'(dut.u_frame_sequencer.job_ctx.tag));
      pass = {dut.u_frame_sequencer.job_ctx.undo, dut.u_frame_sequencer.job_ctx.level, dut.u_frame_sequencer.job_ctx.row};
      if (f == NONE) begin
        fail($sformatf("pass start for no frame (%s)", pass_name(pass)));
      end else begin
        if (frame_deadline_cycle[f] != NONE && cycle >= frame_deadline_cycle[f]) begin
          fail($sformatf("frame %0d: %s starts %0d cycles after the deadline", f, pass_name(pass),
                         cycle - frame_deadline_cycle[f] + 1));
          frame_errors[f]++;
        end
        if (frame_pass_count[f] < MAX_PASSES) begin
          frame_passes[f][frame_pass_count[f]] = pass;
        end
        frame_pass_count[f]++;

        // cut at a chosen pass: this is the last cycle in which a pass may start
        if (frame_cut[f] == CUT_PASS && !frame_forced[f] && int'(pass.level) == frame_cut_level[f] &&
            int'(pass.undo) == frame_cut_undo[f] && cycle - frame_start[f] >= frame_cut_after[f]) begin
          if (frame_matches[f] == frame_cut_ordinal[f]) begin
            force_age(frame_slot[f], DECODE_DEADLINE - 1);
            frame_forced[f] = 1'b1;
            frame_deadline_cycle[f] = cycle + 1;
            frame_pass_limit[f] = frame_pass_count[f];
            note($sformatf("frame %0d: age set to %0d at the start of the %s, cycle %0d of the frame", f,
                           DECODE_DEADLINE - 1, pass_name(pass), cycle - frame_start[f]));
          end
          frame_matches[f]++;
        end
      end
    end

    for (int g = 0; g < frame_count; g++) begin
      if (frame_slot[g] == NONE || frame_forced[g] || cycle < frame_start[g]) continue;
      slot = frame_slot[g];
      state = int'(dut.u_frame_sequencer.slot_state[slot]);

      // cut at the end of a level, so that the next RS decode waits past the deadline
      event_now = frame_cut[g] == CUT_LEVEL_END && int'(dut.u_frame_sequencer.slot_level[slot]) == frame_cut_level[g] &&
                  slot_level_done(slot, frame_cut_level[g]) &&
                  ((frame_cut_level[g] == 1 && state == STATE_LEVEL1) ||
                   (frame_cut_level[g] > 1 && state == STATE_RS_RUN && !dut.u_frame_sequencer.slot_rs_fail[slot]));
      if (event_now) begin
        force_age(slot, DECODE_DEADLINE - 1);
        frame_forced[g] = 1'b1;
        frame_deadline_cycle[g] = cycle + 1;
        frame_rs_cut_level[g] = frame_cut_level[g] + 1;
        note($sformatf("frame %0d: age set to %0d as level %0d ends, cycle %0d of the frame", g,
                       DECODE_DEADLINE - 1, frame_cut_level[g], cycle - frame_start[g]));
      end

      // cut a set number of cycles after an RS decode starts
      if (frame_cut[g] == CUT_RS_RUN && dut.u_frame_sequencer.rs_start && int'(dut.u_frame_sequencer.rs_owner) == slot &&
          int'(dut.u_frame_sequencer.rs_level) == frame_cut_level[g]) begin
        force_age(slot, DECODE_DEADLINE - 1 - frame_cut_delay[g]);
        frame_forced[g] = 1'b1;
        frame_deadline_cycle[g] = cycle + 1 + frame_cut_delay[g];
        frame_rs_cut_level[g] = frame_cut_level[g];
        note($sformatf("frame %0d: age set to %0d as the level-%0d RS decode starts, cycle %0d of the frame", g,
                       DECODE_DEADLINE - 1 - frame_cut_delay[g], frame_cut_level[g], cycle - frame_start[g]));
      end
    end

    // where each cut frame stands in the first cycle past its deadline
    for (int g = 0; g < frame_count; g++) begin
      if (frame_deadline_cycle[g] == cycle && frame_slot[g] != NONE) begin
        slot = frame_slot[g];
        frame_state_at_cut[g] = int'(dut.u_frame_sequencer.slot_state[slot]);
        frame_rs_running_at_cut[g] = dut.u_frame_sequencer.rs_active && int'(dut.u_frame_sequencer.rs_owner) == slot;
        frame_rs_done_at_cut[g] = dut.u_frame_sequencer.slot_rs_done[slot];
        if (!dut.u_frame_sequencer.slot_late[slot]) begin
          fail($sformatf("frame %0d: the frame is not marked late in the first cycle past its deadline", g));
          frame_errors[g]++;
        end
      end
      if (frame_deadline_cycle[g] != NONE && cycle >= frame_deadline_cycle[g] && dut.u_frame_sequencer.rs_start &&
          int'(dut.u_frame_sequencer.rs_owner) == frame_slot[g] && frame_of_slot(frame_slot[g], int'(dut.u_frame_sequencer.rs_owner_tag)) == g) begin
        fail($sformatf("frame %0d: an RS decode starts after the deadline", g));
        frame_errors[g]++;
      end
    end
  end

  // Expected output of a cut frame, from the passes that the rules let start
  function automatic void expect_cut_frame(int f);
    frame_expected[f] = cut_decode(frame_beats[f], frame_max_level[f], f, frame_pass_limit[f], frame_rs_cut_level[f]);
    frame_reason[f] = model_reason;
    frame_model_passes[f] = model_pass_count;
  endfunction

  // Output monitor
  int output_frame = NONE;
  int output_beat = 0;
  logic [31:0] shadow_uncorr = '0;
  logic [31:0] shadow_rows_failed = '0;
  logic [31:0] shadow_bits = '0;
  logic [31:0] shadow_last_status = '0;
  logic [2:0] shadow_irq_status = '0;

  always @(negedge clk) begin : output_monitor
    beat_t expected;
    string where;
    if (output_frame == NONE && frames_sent < frame_count && cycle == frame_start[frames_sent] + OUTPUT_LATENCY) begin
      output_frame = frames_sent;
      output_beat = 0;
      if (frame_cut[output_frame] != CUT_NONE) begin
        if (!frame_forced[output_frame]) begin
          fail($sformatf("frame %0d: the cut-off event never came", output_frame));
          frame_errors[output_frame]++;
        end
        expect_cut_frame(output_frame);
      end
    end
    if (output_frame != NONE) begin
      expected = frame_expected[output_frame][output_beat];
      if (!m_axis_tvalid) begin
        fail($sformatf("frame %0d: beat %0d missing (m_axis_tvalid low)", output_frame, output_beat));
        frame_errors[output_frame]++;
      end
      if (m_axis_tuser !== (output_beat == 0) || m_axis_tlast !== (output_beat == OUTPUT_BEATS - 1)) begin
        fail($sformatf("frame %0d: tuser %b and tlast %b on beat %0d", output_frame, m_axis_tuser, m_axis_tlast, output_beat));
        frame_errors[output_frame]++;
      end
      if (m_axis_tdata !== expected) begin
        where = (output_beat == OUTPUT_BEATS - 1) ? "status" : $sformatf("row %0d word %0d", output_beat / 8, output_beat % 8);
        frame_errors[output_frame]++;
        if (frame_errors[output_frame] <= 4) begin
          fail($sformatf("frame %0d beat %0d (%s): expected %h, got %h, differing bits %h", output_frame, output_beat,
                         where, expected, m_axis_tdata, expected ^ m_axis_tdata));
        end else begin
          error_count++;
        end
      end
      if (output_beat == OUTPUT_BEATS - 1) begin
        shadow_uncorr = shadow_uncorr + {31'b0, expected[0]};
        shadow_rows_failed = shadow_rows_failed + {25'b0, expected[14:8]};
        shadow_bits = shadow_bits + {16'b0, expected[47:32]};
        shadow_last_status = expected[31:0];
        shadow_irq_status = shadow_irq_status | {1'b0, expected[0], 1'b1};
        report_frame(output_frame);
        frames_sent++;
        output_frame = NONE;
      end else begin
        output_beat++;
      end
    end else if (m_axis_tvalid || m_axis_tuser || m_axis_tlast) begin
      fail("m_axis beat outside an expected frame");
    end
  end

  // Case report of a frame
  function automatic void report_frame(int f);
    int limit;
    int errors;
    string where;
    logic [63:0] status;
    errors = frame_errors[f];
    status = frame_expected[f][512];

    // passes seen at the solver against the plan
    limit = (frame_cut[f] == CUT_NONE) ? plan_pass_count[f] : frame_model_passes[f];
    if (frame_pass_count[f] != limit) begin
      fail($sformatf("frame %0d: %0d passes started, the rules give %0d", f, frame_pass_count[f], limit));
      errors++;
    end
    for (int k = 0; k < frame_pass_count[f] && k < limit && k < MAX_PASSES; k++) begin
      if (frame_passes[f][k] != plan_passes[f][k]) begin
        fail($sformatf("frame %0d: pass %0d is the %s, the rules give the %s", f, k, pass_name(frame_passes[f][k]),
                       pass_name(plan_passes[f][k])));
        errors++;
        break;
      end
    end

    // the case the frame is built for
    if (frame_cut[f] != CUT_NONE) begin
      case (frame_case_state[f])
        STATE_LEVEL1: where = "in level 1";
        STATE_RS_WAIT: where = "waiting for the RS decode";
        default: where = frame_cut[f] == CUT_RS_RUN ? "inside the RS decode" :
                         (frame_cut_undo[f] != 0 ? "after an undo pass" : "with listed rows left");
      endcase
      if (frame_state_at_cut[f] != frame_case_state[f]) begin
        fail($sformatf("frame %0d: at the deadline the slot is in state %0d, not %s", f, frame_state_at_cut[f], where));
        errors++;
      end
      if (frame_cut[f] == CUT_RS_RUN && (!frame_rs_running_at_cut[f] || frame_rs_done_at_cut[f])) begin
        fail($sformatf("frame %0d: the RS decode is not running at the deadline", f));
        errors++;
      end
      if (frame_cut[f] == CUT_PASS && frame_case_state[f] == STATE_RS_RUN && !frame_rs_done_at_cut[f]) begin
        fail($sformatf("frame %0d: the RS decode has not given its fixes at the deadline", f));
        errors++;
      end
      if (frame_cut[f] == CUT_PASS && frame_drops[f] && frame_pass_limit[f] >= plan_pass_count[f]) begin
        fail($sformatf("frame %0d: no pass is left to drop at the deadline", f));
        errors++;
      end
      $display("CASE %s frame %0d: deadline %s, %s, %0d of %0d planned passes started, status %h: %s",
               frame_label[f], f, where, frame_reason[f], frame_pass_count[f], plan_pass_count[f], status,
               errors == 0 ? "PASS" : "FAIL");
    end else begin
      $display("CASE %s frame %0d: not cut off, %0d passes, status %h: %s", frame_label[f], f,
               frame_pass_count[f], status, errors == 0 ? "PASS" : "FAIL");
    end
  endfunction

  // AXI4-Lite master; every step is a clk falling edge just before an axil_clk rising edge
  task automatic axil_step();
    do begin
      @(negedge clk);
    end while (axil_clk !== 1'b0);
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    int waited;
    axil_step();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    waited = 0;
    while (!(s_axil_awready && s_axil_wready) && waited <= ACCESS_TIMEOUT) begin
      axil_step();
      waited++;
    end
    axil_step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (!s_axil_bvalid && waited <= ACCESS_TIMEOUT) begin
      axil_step();
      waited++;
    end
    if (waited > ACCESS_TIMEOUT || s_axil_bresp != 2'b00) begin
      fail($sformatf("write to %h: no OKAY response", address));
    end
    s_axil_bready = 1'b1;
    axil_step();
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
    int waited;
    axil_step();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    while (!s_axil_arready && waited <= ACCESS_TIMEOUT) begin
      axil_step();
      waited++;
    end
    axil_step();
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid && waited <= ACCESS_TIMEOUT) begin
      axil_step();
      waited++;
    end
    data = s_axil_rdata;
    if (waited > ACCESS_TIMEOUT || s_axil_rresp != 2'b00) begin
      fail($sformatf("read of %h: no OKAY response", address));
    end
    s_axil_rready = 1'b1;
    axil_step();
    s_axil_rready = 1'b0;
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    axil_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
    end
  endtask

  // Counters after status beat n
  task automatic check_registers(int sent);
    read_expect(ADDR_FRAMES_ACCEPTED, 32'(frames_started), "FRAMES_ACCEPTED");
    read_expect(ADDR_FRAMES_UNCORR, shadow_uncorr, "FRAMES_UNCORR");
    read_expect(ADDR_ROWS_FAILED, shadow_rows_failed, "ROWS_FAILED");
    read_expect(ADDR_BITS_CORRECTED, shadow_bits, "BITS_CORRECTED");
    read_expect(ADDR_LAST_STATUS, shadow_last_status, "LAST_STATUS");
    read_expect(ADDR_IRQ_STATUS, {29'b0, shadow_irq_status}, "IRQ_STATUS");
    note($sformatf("registers after %0d status beats: FRAMES_UNCORR %0d, ROWS_FAILED %0d, BITS_CORRECTED %0d, LAST_STATUS %h",
                   sent, shadow_uncorr, shadow_rows_failed, shadow_bits, shadow_last_status));
  endtask

  task automatic wait_cycle(int when);
    while (cycle < when) @(negedge clk);
  endtask

  // Cases
  // Each cut frame is followed by a frame that is not cut off, in the other
  // slot, which must decode as the model says.
  task automatic build_run();
    case (test_name)
      "level1": begin
        add_frame("a1", RECIPE_LEVEL1, 3, CUT_PASS, 1, 0, 0, 592, 0, STATE_LEVEL1);
        add_frame("a-next", RECIPE_LEVELS, 3, CUT_NONE);
        add_frame("a2", RECIPE_LEVEL1, 1, CUT_PASS, 1, 0, -2, 0, 0, STATE_LEVEL1);
        add_frame("a2-next", RECIPE_LEVEL1, 1, CUT_NONE);
        add_frame("a3", RECIPE_LEVEL1, 1, CUT_PASS, 1, 0, -1, 0, 0, STATE_LEVEL1, 1'b0);
        add_frame("a4", RECIPE_LEVEL1, 3, CUT_PASS, 1, 0, -1, 0, 0, STATE_LEVEL1, 1'b0);
      end
      "rs_wait": begin
        add_frame("b1", RECIPE_LEVELS, 3, CUT_LEVEL_END, 1, 0, 0, 0, 0, STATE_RS_WAIT);
        add_frame("b-next", RECIPE_LEVEL1, 3, CUT_NONE);
        add_frame("b2", RECIPE_LEVELS, 3, CUT_LEVEL_END, 2, 0, 0, 0, 0, STATE_RS_WAIT);
        add_frame("b2-next", RECIPE_LEVELS, 3, CUT_NONE);
      end
      "rs_run": begin
        add_frame("c1", RECIPE_LEVELS, 3, CUT_RS_RUN, 2, 0, 0, 0, 30, STATE_RS_RUN);
        add_frame("c-next", RECIPE_LEVELS, 3, CUT_NONE);
        add_frame("c2", RECIPE_LEVELS, 3, CUT_RS_RUN, 3, 0, 0, 0, 30, STATE_RS_RUN);
        add_frame("c2-next", RECIPE_LEVELS, 2, CUT_NONE);
      end
      "listed": begin
        add_frame("d1", RECIPE_LEVELS, 2, CUT_PASS, 2, 0, 0, 0, 0, STATE_RS_RUN);
        add_frame("d-next", RECIPE_LEVELS, 2, CUT_NONE);
        add_frame("d2", RECIPE_LEVELS, 3, CUT_PASS, 3, 0, 0, 0, 0, STATE_RS_RUN);
        add_frame("d2-next", RECIPE_LEVELS, 3, CUT_NONE);
      end
      "undo": begin
        add_frame("e1", RECIPE_LEVELS, 3, CUT_PASS, 1, 1, 0, 0, 0, STATE_RS_RUN);
        add_frame("e-next", RECIPE_LEVELS, 3, CUT_NONE);
        add_frame("e2", RECIPE_LEVELS, 3, CUT_PASS, 2, 1, 1, 0, 0, STATE_RS_RUN);
        add_frame("e2-next", RECIPE_LEVELS, 3, CUT_NONE);
      end
      "stale": begin
        // Slot 1 still holds the good outcome of frame 1's RS decode when
        // frame 3, with no failed row, is cut off in level 1.
        add_frame("a5-before", RECIPE_LEVEL1, 1, CUT_NONE);
        add_frame("a5-rs", RECIPE_LEVELS, 3, CUT_NONE);
        add_frame("a5-between", RECIPE_LEVEL1, 1, CUT_NONE);
        add_frame("a5", RECIPE_LEVEL1_GOOD, 1, CUT_PASS, 1, 0, -2, 0, 0, STATE_LEVEL1);
        add_frame("a5-next", RECIPE_LEVEL1_GOOD, 1, CUT_NONE);
        // The age moves into the frame's input, so the deadline comes while
        // its rows arrive and before any of its work is queued to drop.
        add_frame("a6", RECIPE_LEVEL1_GOOD, 1, CUT_PASS, 1, 0, 0, 0, 0, STATE_LEVEL1);
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
  endtask

  initial begin : watchdog
    wait (cycle >= FIRST_START + FRAME_SPACING * MAX_FRAMES + 3000);
    fail("watchdog: run still going");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h9E37_79B9 + 32'h1234_5678;
    if (random_state == 0) random_state = 1;
    $display("cutoff_tb: test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
    read_patterns("tests/cases/level1_miscorrection.txt", 1'b0);
    read_patterns("tests/cases/level2_miscorrection.txt", 1'b1);
    build_run();

    // reset, then enable with each frame's max_level ahead of its start
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    for (int f = 0; f < frame_count; f++) begin
      if (f >= 2) begin
        wait_cycle(frame_start[f - 2] + OUTPUT_LATENCY + OUTPUT_BEATS + 8);
        check_registers(f - 1);
      end
      wait_cycle(frame_start[f] - 60);
      axil_write(ADDR_CTRL, {29'b0, 2'(frame_max_level[f]), 1'b1});
    end
    for (int f = frame_count - 2; f < frame_count; f++) begin
      wait_cycle(frame_start[f] + OUTPUT_LATENCY + OUTPUT_BEATS + 8);
      check_registers(f + 1);
    end
    if (frames_sent != frame_count) begin
      fail($sformatf("%0d of %0d frames sent", frames_sent, frame_count));
    end
    $display("cutoff_tb: %0d frames, %0d errors", frame_count, error_count);
    if (error_count == 0 && frame_count > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("cutoff_tb: %0d errors", error_count);
    end
    $finish;
  end

endmodule
