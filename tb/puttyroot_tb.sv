// Puttyroot-ECC testbench

module puttyroot_tb;

  import puttyroot_model_pkg::*;

  localparam int FRAME_BEATS = 592;
  localparam int OUTPUT_BEATS = 513;
  localparam int FRAME_SPACING = 1184;
  localparam int OUTPUT_LATENCY = 1770;
  localparam int IRQ_SETTLE = 12;
  localparam int ACCESS_TIMEOUT = 100;
  localparam int JOB_SLOTS = 16;
  localparam int RING_SLOTS = 4;
  localparam int PRINT_LIMIT = 40;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int NONE = -1;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h08;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] ADDR_FRAMES_ACCEPTED = 8'h10;
  localparam logic [7:0] ADDR_FRAMES_DROPPED = 8'h14;
  localparam logic [7:0] ADDR_FRAMES_UNCORR = 8'h18;
  localparam logic [7:0] ADDR_ROWS_FAILED = 8'h1C;
  localparam logic [7:0] ADDR_BITS_CORRECTED = 8'h20;
  localparam logic [7:0] ADDR_LAST_STATUS = 8'h24;
  localparam logic [7:0] ADDR_UNMAPPED = 8'h28;
  localparam logic [31:0] ID_VALUE = 32'h5052_0100;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0006;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Stream jobs: how a frame's beats are cut
  localparam int CUT_NONE = 0;
  localparam int CUT_GAP = 1;
  localparam int CUT_USER = 2;
  localparam int CUT_LAST = 3;
  localparam int CUT_NO_LAST = 4;
  localparam int CUT_NO_USER = 5;
  localparam int CUT_USER_ONLY = 6;

  // Frame data
  localparam int DATA_RANDOM = 0;
  localparam int DATA_ZEROS = 1;
  localparam int DATA_ONES = 2;

  // Error positions inside a row
  localparam int REGION_ANY = 0;
  localparam int REGION_DATA = 1;
  localparam int REGION_PARITY = 2;
  localparam int REGION_EVEN_WORDS = 3;

  // Error recipes
  localparam int RECIPE_CLEAN = 0;
  localparam int RECIPE_L1_EVERY_ROW = 1;
  localparam int RECIPE_L1_MIXED = 2;
  localparam int RECIPE_L1_PARITY = 3;
  localparam int RECIPE_L1_EDGES = 4;
  localparam int RECIPE_L1_EVEN_WORDS = 5;
  localparam int RECIPE_L1_ODD_WORDS = 6;
  localparam int RECIPE_L2_EIGHT = 10;
  localparam int RECIPE_L2_FAIL_ROOTS = 11;
  localparam int RECIPE_L2_FIVE = 12;
  localparam int RECIPE_L2_PARITY_ROWS = 13;
  localparam int RECIPE_L2_SINGLE = 14;
  localparam int RECIPE_L3_EACH_WORD = 20;
  localparam int RECIPE_L3_EIGHT = 21;
  localparam int RECIPE_L3_FAIL_ROOTS = 22;
  localparam int RECIPE_L3_PARITY_ROWS = 23;
  localparam int RECIPE_L3_FOUR = 24;
  localparam int RECIPE_MIS_L1 = 30;
  localparam int RECIPE_MIS_L1_FULL = 31;
  localparam int RECIPE_MIS_L2 = 32;
  localparam int RECIPE_MIS_L2_ONLY = 33;
  localparam int RECIPE_MIS_L1_ONLY = 34;
  localparam int RECIPE_MIS_BOTH = 35;
  localparam int RECIPE_MIS_L1_FOUR = 36;
  localparam int RECIPE_MIS_L1_ERASED = 37;
  localparam int RECIPE_MIS_L2_TWO = 38;
  localparam int RECIPE_UNC_ONE_ROW = 40;
  localparam int RECIPE_UNC_EIGHT_ERRORS = 41;
  localparam int RECIPE_UNC_NINE_ROWS = 42;
  localparam int RECIPE_UNC_FIVE_ROWS = 43;
  localparam int RECIPE_UNC_HEAVY_ROW = 44;
  localparam int RECIPE_UNC_ALL_ROWS = 45;
  localparam int RECIPE_UNC_RS2_ERRORS = 46;
  localparam int RECIPE_UNC_RS3_ERRORS = 47;
  localparam int RECIPE_WORST = 50;
  localparam int RECIPE_SPLIT_LEVEL2 = 51;
  localparam int RECIPE_SPLIT_LEVEL3 = 52;

  // Directed row patterns
  localparam int PATTERN_LEVEL1_FAIL_ROOTS = 0;
  localparam int PATTERN_LEVEL1_MISCORRECT = 1;
  localparam int PATTERN_LEVEL2_FAIL_ROOTS = 2;
  localparam int PATTERN_LEVEL2_MISCORRECT = 3;
  localparam int PATTERN_LEVEL1_KEEPS_O11 = 4;
  localparam int PATTERN_LEVEL1_KEEPS_O9 = 5;
  localparam int PATTERN_LEVEL2_KEEPS_O15 = 6;
  localparam int PATTERN_LEVEL2_KEEPS_O13 = 7;
  localparam int PATTERN_KINDS = 8;
  localparam int PATTERN_ROWS = 8;
  localparam int PATTERN_WIDTH = 12;

  typedef struct {
    int slot;
    int start;
    int length;
    int cut;
    int cut_beat;
  } stream_job_t;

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
  int frames_checked = 0;
  bit checks_on = 1'b0;

  // Clocks; axil_clk toggles on every clk rising edge, so their rising edges align
  real period_ns = 0.909;
  realtime high_time;
  realtime low_time;
  int cycle = 0;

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

  // Random numbers (xorshift, the same on every simulator)
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic logic [31:0] saturating_add(logic [31:0] value, logic [31:0] increment);
    logic [32:0] sum;
    sum = {1'b0, value} + {1'b0, increment};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // Register shadow
  logic [31:0] shadow_ctrl = CTRL_RESET;
  logic [2:0] shadow_irq_status = '0;
  logic [2:0] shadow_irq_enable = '0;
  logic [31:0] shadow_accepted = '0;
  logic [31:0] shadow_dropped = '0;
  logic [31:0] shadow_uncorr = '0;
  logic [31:0] shadow_rows_failed = '0;
  logic [31:0] shadow_bits = '0;
  logic [31:0] shadow_last_status = '0;
  int irq_change_edge = 0;
  int writes_in_flight = 0;
  bit irq_check_hold = 1'b0;
  int irq_wrong_since = 0;

  function automatic void set_irq_status(logic [2:0] value);
    if (value != shadow_irq_status) begin
      irq_change_edge = cycle;
    end
    shadow_irq_status = value;
  endfunction

  function automatic void set_irq_enable(logic [2:0] value);
    if (value != shadow_irq_enable) begin
      irq_change_edge = cycle;
    end
    shadow_irq_enable = value;
  endfunction

  function automatic void reset_shadow();
    shadow_ctrl = CTRL_RESET;
    set_irq_status('0);
    set_irq_enable('0);
    shadow_accepted = '0;
    shadow_dropped = '0;
    shadow_uncorr = '0;
    shadow_rows_failed = '0;
    shadow_bits = '0;
    shadow_last_status = '0;
  endfunction

  function automatic int shadow_max_level();
    return (shadow_ctrl[2:1] == 2'd0) ? 1 : int'(shadow_ctrl[2:1]);
  endfunction

  // address bits 1:0 are not decoded
  function automatic logic [31:0] expected_register(logic [7:0] address);
    case (address & 8'hFC)
      ADDR_ID: return ID_VALUE;
      ADDR_CTRL: return shadow_ctrl;
      ADDR_IRQ_STATUS: return {29'b0, shadow_irq_status};
      ADDR_IRQ_ENABLE: return {29'b0, shadow_irq_enable};
      ADDR_FRAMES_ACCEPTED: return shadow_accepted;
      ADDR_FRAMES_DROPPED: return shadow_dropped;
      ADDR_FRAMES_UNCORR: return shadow_uncorr;
      ADDR_ROWS_FAILED: return shadow_rows_failed;
      ADDR_BITS_CORRECTED: return shadow_bits;
      ADDR_LAST_STATUS: return shadow_last_status;
      default: return '0;
    endcase
  endfunction

  function automatic void apply_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    case (address & 8'hFC)
      ADDR_CTRL: if (strobe[0]) shadow_ctrl = {29'b0, data[2:0]};
      ADDR_IRQ_STATUS: if (strobe[0]) set_irq_status(shadow_irq_status & ~data[2:0]);
      ADDR_IRQ_ENABLE: if (strobe[0]) set_irq_enable(data[2:0]);
      ADDR_FRAMES_ACCEPTED: if (strobe != '0) shadow_accepted = '0;
      ADDR_FRAMES_DROPPED: if (strobe != '0) shadow_dropped = '0;
      ADDR_FRAMES_UNCORR: if (strobe != '0) shadow_uncorr = '0;
      ADDR_ROWS_FAILED: if (strobe != '0) shadow_rows_failed = '0;
      ADDR_BITS_CORRECTED: if (strobe != '0) shadow_bits = '0;
      default: ;
    endcase
  endfunction

  function automatic void dropped_event(string reason);
    shadow_dropped = saturating_add(shadow_dropped, 1);
    set_irq_status(shadow_irq_status | 3'b100);
  endfunction

  function automatic void status_event(logic [63:0] status);
    set_irq_status(shadow_irq_status | {1'b0, status[0], 1'b1});
    shadow_uncorr = saturating_add(shadow_uncorr, {31'b0, status[0]});
    shadow_rows_failed = saturating_add(shadow_rows_failed, {25'b0, status[14:8]});
    shadow_bits = saturating_add(shadow_bits, {16'b0, status[47:32]});
    shadow_last_status = status[31:0];
  endfunction

  // Directed row patterns, PATTERN_WIDTH sent bits a row with 3ff for none
  logic [9:0] patterns [PATTERN_KINDS][PATTERN_ROWS * PATTERN_WIDTH];
  logic [9:0] hex_rows [0:8 * PATTERN_ROWS - 1];

  // Read lines 'errors N s1 .. sN'; other lines are comments or roots
  function automatic void read_miscorrections(string path, int kind);
    int file;
    string line;
    int count;
    int positions [PATTERN_WIDTH];
    int rows;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    rows = 0;
    while (!$feof(file) && rows < PATTERN_ROWS) begin
      line = "";
      void'($fgets(line, file));
      count = 0;
      if (line.len() > 7 && line.substr(0, 6) == "errors ") begin
        // The simulator's $sscanf can return -1 on a line shorter than the format, so trust the count field
        void'($sscanf(line, "errors %d %d %d %d %d %d %d %d %d %d %d %d %d", count, positions[0], positions[1],
                      positions[2], positions[3], positions[4], positions[5], positions[6], positions[7],
                      positions[8], positions[9], positions[10], positions[11]));
        if (count < 1 || count > PATTERN_WIDTH) begin
          fail($sformatf("%s: cannot read '%s'", path, line));
        end
        for (int k = 0; k < PATTERN_WIDTH; k++) begin
          patterns[kind][PATTERN_WIDTH * rows + k] = (k < count) ? 10'(positions[k]) : 10'h3FF;
        end
        rows++;
      end
    end
    $fclose(file);
  endfunction

  // Hex files hold 8 sent bits a row
  task automatic read_hex_rows(string path, int kind);
    for (int i = 0; i < 8 * PATTERN_ROWS; i++) begin
      hex_rows[i] = 10'h3FF;
    end
    $readmemh(path, hex_rows);
    for (int r = 0; r < PATTERN_ROWS; r++) begin
      for (int k = 0; k < 8; k++) begin
        patterns[kind][PATTERN_WIDTH * r + k] = hex_rows[8 * r + k];
      end
    end
  endtask

  task automatic load_patterns();
    for (int kind = 0; kind < PATTERN_KINDS; kind++) begin
      for (int i = 0; i < PATTERN_ROWS * PATTERN_WIDTH; i++) begin
        patterns[kind][i] = 10'h3FF;
      end
    end
    read_hex_rows("tests/cases/rows_level1_fail_roots.hex", PATTERN_LEVEL1_FAIL_ROOTS);
    read_hex_rows("tests/cases/rows_level2_fail_roots.hex", PATTERN_LEVEL2_FAIL_ROOTS);
    read_miscorrections("tests/cases/level1_miscorrection.txt", PATTERN_LEVEL1_MISCORRECT);
    read_miscorrections("tests/cases/level2_miscorrection.txt", PATTERN_LEVEL2_MISCORRECT);
    read_miscorrections("tests/cases/level1_miscorrection_o11_right.txt", PATTERN_LEVEL1_KEEPS_O11);
    read_miscorrections("tests/cases/level1_miscorrection_o9_right.txt", PATTERN_LEVEL1_KEEPS_O9);
    read_miscorrections("tests/cases/level2_miscorrection_o15_right.txt", PATTERN_LEVEL2_KEEPS_O15);
    read_miscorrections("tests/cases/level2_miscorrection_o13_right.txt", PATTERN_LEVEL2_KEEPS_O13);
  endtask

  // Frame construction
  function automatic frame_data_t make_data(int kind);
    frame_data_t data;
    for (int i = 0; i < 512; i++) begin
      case (kind)
        DATA_ZEROS: data[i] = '0;
        DATA_ONES: data[i] = '1;
        default: data[i] = {next_random(), next_random()};
      endcase
    end
    return data;
  endfunction

  function automatic int pick_position(int region);
    case (region)
      REGION_DATA: return random_below(512);
      REGION_PARITY: return 512 + random_below(80);
      REGION_EVEN_WORDS: return 128 * random_below(4) + random_below(64);
      default: return random_below(FRAME_BEATS);
    endcase
  endfunction

  function automatic void add_errors(ref frame_beats_t beats, input int row, input int count, input int region);
    int chosen [16];
    int found;
    int position;
    bit repeated;
    found = 0;
    while (found < count) begin
      position = pick_position(region);
      repeated = 1'b0;
      for (int i = 0; i < found; i++) begin
        if (chosen[i] == position) begin
          repeated = 1'b1;
        end
      end
      if (!repeated) begin
        chosen[found] = position;
        found++;
        flip_bit(beats, row, position);
      end
    end
  endfunction

  // Flip one random bit in each data word whose bit is set in words
  function automatic void add_word_errors(ref frame_beats_t beats, input int row, input logic [7:0] words);
    for (int w = 0; w < 8; w++) begin
      if (words[w]) begin
        flip_bit(beats, row, 64 * w + random_below(64));
      end
    end
  endfunction

  function automatic void add_pattern(ref frame_beats_t beats, input int row, input int kind, input int index);
    logic [9:0] position;
    if (patterns[kind][PATTERN_WIDTH * index] == 10'h3FF) begin
      fail($sformatf("row pattern %0d of table %0d is missing", index, kind));
    end
    for (int k = 0; k < PATTERN_WIDTH; k++) begin
      position = patterns[kind][PATTERN_WIDTH * index + k];
      if (position != 10'h3FF) begin
        flip_bit(beats, row, int'(position));
      end
    end
  endfunction

  function automatic logic [63:0] pick_rows(int count, logic [63:0] taken);
    logic [63:0] rows;
    int row;
    rows = '0;
    while (count > 0) begin
      row = random_below(64);
      if (!taken[row] && !rows[row]) begin
        rows[row] = 1'b1;
        count--;
      end
    end
    return rows;
  endfunction

  function automatic frame_beats_t build_frame(int data_kind, int recipe);
    frame_beats_t beats;
    logic [63:0] heavy;
    logic [63:0] moderate;
    logic [63:0] special;
    int row;

    beats = encode_frame(make_data(data_kind));
    heavy = '0;
    moderate = '0;
    special = '0;

    case (recipe)
      RECIPE_L1_EVERY_ROW: begin
        for (int r = 0; r < 64; r++) add_errors(beats, r, 4, REGION_ANY);
      end
      RECIPE_L1_MIXED: begin
        for (int r = 0; r < 64; r++) add_errors(beats, r, random_below(5), REGION_ANY);
      end
      RECIPE_L1_PARITY: begin
        moderate = pick_rows(20, '0);
        for (int r = 0; r < 64; r++) if (moderate[r]) add_errors(beats, r, 1 + random_below(4), REGION_PARITY);
      end
      RECIPE_L1_EDGES: begin
        flip_bit(beats, 0, 0);
        flip_bit(beats, 0, 591);
        flip_bit(beats, 1, 63);
        flip_bit(beats, 1, 64);
        flip_bit(beats, 2, 511);
        flip_bit(beats, 2, 512);
        flip_bit(beats, 31, 575);
        flip_bit(beats, 31, 576);
        flip_bit(beats, 31, 590);
        flip_bit(beats, 31, 591);
        flip_bit(beats, 63, 0);
        flip_bit(beats, 63, 63);
        flip_bit(beats, 63, 511);
        flip_bit(beats, 63, 591);
      end
      RECIPE_L1_EVEN_WORDS: begin
        for (int r = 0; r < 64; r++) add_word_errors(beats, r, 8'b0101_0101);
      end
      RECIPE_L1_ODD_WORDS: begin
        for (int r = 0; r < 64; r++) add_word_errors(beats, r, 8'b1010_1010);
      end
      RECIPE_L2_EIGHT: begin
        moderate = pick_rows(8, '0);
        for (int r = 0; r < 64; r++) add_errors(beats, r, moderate[r] ? 5 + random_below(2) : random_below(5), REGION_ANY);
      end
      RECIPE_L2_FAIL_ROOTS: begin
        special = pick_rows(4, '0);
        moderate = pick_rows(4, special);
        row = 0;
        for (int r = 0; r < 64; r++) begin
          if (special[r]) begin
            add_pattern(beats, r, PATTERN_LEVEL1_FAIL_ROOTS, row);
            row++;
          end else if (moderate[r]) begin
            add_errors(beats, r, 6, REGION_ANY);
          end
        end
      end
      RECIPE_L2_FIVE: begin
        moderate = pick_rows(5, '0);
        for (int r = 0; r < 64; r++) if (moderate[r]) add_errors(beats, r, 6, REGION_DATA);
      end
      RECIPE_L2_PARITY_ROWS: begin
        for (int r = 0; r < 64; r++) add_errors(beats, r, (r >= 56) ? 5 + random_below(2) : random_below(3), REGION_ANY);
      end
      RECIPE_L2_SINGLE: begin
        add_errors(beats, random_below(64), 5, REGION_DATA);
      end
      RECIPE_L3_EACH_WORD: begin
        special = pick_rows(1, '0);
        moderate = pick_rows(3, special);
        for (int r = 0; r < 64; r++) begin
          if (special[r]) add_word_errors(beats, r, 8'hFF);
          else add_errors(beats, r, moderate[r] ? 5 + random_below(2) : random_below(5), REGION_ANY);
        end
      end
      RECIPE_L3_EIGHT: begin
        heavy = pick_rows(4, '0);
        moderate = pick_rows(4, heavy);
        for (int r = 0; r < 64; r++) begin
          if (heavy[r]) add_errors(beats, r, 7 + random_below(2), REGION_DATA);
          else if (moderate[r]) add_errors(beats, r, 5 + random_below(2), REGION_DATA);
        end
      end
      RECIPE_L3_FAIL_ROOTS: begin
        special = pick_rows(2, '0);
        heavy = pick_rows(2, special);
        moderate = pick_rows(2, special | heavy);
        row = 0;
        for (int r = 0; r < 64; r++) begin
          if (special[r]) begin
            add_pattern(beats, r, PATTERN_LEVEL2_FAIL_ROOTS, row);
            row++;
          end else if (heavy[r]) begin
            add_errors(beats, r, 8, REGION_ANY);
          end else if (moderate[r]) begin
            add_errors(beats, r, 6, REGION_ANY);
          end
        end
      end
      RECIPE_L3_PARITY_ROWS: begin
        for (int r = 56; r < 64; r++) add_errors(beats, r, (r >= 60) ? 8 : 6, REGION_ANY);
      end
      RECIPE_L3_FOUR: begin
        heavy = pick_rows(4, '0);
        for (int r = 0; r < 64; r++) add_errors(beats, r, heavy[r] ? 8 : 4, REGION_ANY);
      end
      RECIPE_MIS_L1: begin
        special = pick_rows(1, '0);
        for (int r = 0; r < 64; r++) begin
          if (special[r]) add_pattern(beats, r, PATTERN_LEVEL1_MISCORRECT, 0);
          else add_errors(beats, r, random_below(5), REGION_ANY);
        end
      end
      RECIPE_MIS_L1_FULL: begin
        special = pick_rows(1, '0);
        moderate = pick_rows(6, special);
        for (int r = 0; r < 64; r++) begin
          if (special[r]) add_pattern(beats, r, PATTERN_LEVEL1_MISCORRECT, 1);
          else if (moderate[r]) add_errors(beats, r, 5 + random_below(2), REGION_ANY);
        end
      end
      RECIPE_MIS_L2: begin
        special = pick_rows(1, '0);
        moderate = pick_rows(3, special);
        for (int r = 0; r < 64; r++) begin
          if (special[r]) add_pattern(beats, r, PATTERN_LEVEL2_MISCORRECT, 0);
          else if (moderate[r]) add_errors(beats, r, 5 + random_below(2), REGION_ANY);
        end
      end
      RECIPE_MIS_L2_ONLY: begin
        add_pattern(beats, random_below(64), PATTERN_LEVEL2_MISCORRECT, 1);
      end
      RECIPE_MIS_L1_ONLY: begin
        add_pattern(beats, random_below(64), PATTERN_LEVEL1_MISCORRECT, 0);
      end
      RECIPE_MIS_BOTH: begin
        special = pick_rows(2, '0);
        moderate = pick_rows(2, special);
        row = 0;
        for (int r = 0; r < 64; r++) begin
          if (special[r]) begin
            add_pattern(beats, r, (row == 0) ? PATTERN_LEVEL1_MISCORRECT : PATTERN_LEVEL2_MISCORRECT, row);
            row++;
          end else if (moderate[r]) begin
            add_errors(beats, r, 6, REGION_ANY);
          end
        end
      end
      RECIPE_MIS_L1_FOUR: begin
        special = pick_rows(4, '0);
        row = 0;
        for (int r = 0; r < 64; r++) begin
          if (special[r]) begin
            add_pattern(beats, r, PATTERN_LEVEL1_MISCORRECT, row);
            row++;
          end else begin
            add_errors(beats, r, random_below(5), REGION_ANY);
          end
        end
      end
      RECIPE_MIS_L1_ERASED: begin
        special = pick_rows(2, '0);
        moderate = pick_rows(4, special);
        row = 2;
        for (int r = 0; r < 64; r++) begin
          if (special[r]) begin
            add_pattern(beats, r, PATTERN_LEVEL1_MISCORRECT, row);
            row++;
          end else if (moderate[r]) begin
            add_errors(beats, r, 5 + random_below(2), REGION_ANY);
          end
        end
      end
      RECIPE_MIS_L2_TWO: begin
        special = pick_rows(2, '0);
        row = 0;
        for (int r = 0; r < 64; r++) begin
          if (special[r]) begin
            add_pattern(beats, r, PATTERN_LEVEL2_MISCORRECT, row);
            row++;
          end
        end
      end
      RECIPE_UNC_ONE_ROW: begin
        special = pick_rows(1, '0);
        for (int r = 0; r < 64; r++) add_errors(beats, r, special[r] ? 5 : random_below(5), REGION_ANY);
      end
      RECIPE_UNC_EIGHT_ERRORS: begin
        special = pick_rows(1, '0);
        for (int r = 0; r < 64; r++) add_errors(beats, r, special[r] ? 8 : random_below(5), REGION_ANY);
      end
      RECIPE_UNC_NINE_ROWS: begin
        moderate = pick_rows(9, '0);
        for (int r = 0; r < 64; r++) if (moderate[r]) add_errors(beats, r, 5 + random_below(2), REGION_ANY);
      end
      RECIPE_UNC_FIVE_ROWS: begin
        heavy = pick_rows(5, '0);
        for (int r = 0; r < 64; r++) if (heavy[r]) add_errors(beats, r, 8, REGION_ANY);
      end
      RECIPE_UNC_HEAVY_ROW: begin
        special = pick_rows(1, '0);
        heavy = pick_rows(3, special);
        for (int r = 0; r < 64; r++) begin
          if (special[r]) add_errors(beats, r, 12, REGION_DATA);
          else if (heavy[r]) add_errors(beats, r, 8, REGION_ANY);
        end
      end
      RECIPE_UNC_ALL_ROWS: begin
        for (int r = 0; r < 64; r++) add_errors(beats, r, 5, REGION_ANY);
      end
      RECIPE_UNC_RS2_ERRORS: begin
        special = pick_rows(4, '0);
        moderate = pick_rows(1, special);
        row = 0;
        for (int r = 0; r < 64; r++) begin
          if (special[r]) begin
            add_pattern(beats, r, PATTERN_LEVEL1_MISCORRECT, row);
            row++;
          end else if (moderate[r]) begin
            add_errors(beats, r, 6, REGION_ANY);
          end
        end
      end
      RECIPE_UNC_RS3_ERRORS: begin
        special = pick_rows(2, '0);
        heavy = pick_rows(1, special);
        row = 0;
        for (int r = 0; r < 64; r++) begin
          if (special[r]) begin
            add_pattern(beats, r, PATTERN_LEVEL2_MISCORRECT, row);
            row++;
          end else if (heavy[r]) begin
            add_errors(beats, r, 8, REGION_ANY);
          end
        end
      end
      RECIPE_WORST: begin
        heavy = pick_rows(4, '0);
        moderate = pick_rows(4, heavy);
        for (int r = 0; r < 64; r++) begin
          if (heavy[r]) add_errors(beats, r, 7 + random_below(2), REGION_EVEN_WORDS);
          else if (moderate[r]) add_errors(beats, r, 5 + random_below(2), REGION_EVEN_WORDS);
          else add_word_errors(beats, r, 8'b0101_0101);
        end
      end
      RECIPE_SPLIT_LEVEL2: begin
        special = pick_rows(4, '0);
        heavy = pick_rows(4, special);
        row = 0;
        for (int r = 0; r < 64; r++) begin
          if (special[r]) begin
            add_pattern(beats, r, PATTERN_LEVEL1_KEEPS_O11, row % 4);
            row++;
          end else if (heavy[r]) begin
            add_pattern(beats, r, PATTERN_LEVEL1_KEEPS_O9, (row + 1) % 4);
            row++;
          end else begin
            add_word_errors(beats, r, 8'b0101_0101);
          end
        end
      end
      RECIPE_SPLIT_LEVEL3: begin
        special = pick_rows(2, '0);
        heavy = pick_rows(2, special);
        moderate = pick_rows(4, special | heavy);
        row = 0;
        for (int r = 0; r < 64; r++) begin
          if (special[r]) begin
            add_pattern(beats, r, PATTERN_LEVEL2_KEEPS_O15, row % 2);
            row++;
          end else if (heavy[r]) begin
            add_pattern(beats, r, PATTERN_LEVEL2_KEEPS_O13, row % 2);
            row++;
          end else if (moderate[r]) begin
            add_errors(beats, r, 5 + random_below(2), REGION_DATA);
          end else begin
            add_word_errors(beats, r, 8'b0101_0101);
          end
        end
      end
      default: ;
    endcase
    return beats;
  endfunction

  // Stream jobs
  frame_beats_t job_beats [JOB_SLOTS];
  frame_output_t job_output [JOB_SLOTS];
  int job_level [JOB_SLOTS];
  bit job_decoded [JOB_SLOTS];
  string job_label [JOB_SLOTS];
  int next_slot = 0;
  stream_job_t job_queue [$];
  int last_queued_start = 0;

  function automatic int take_slot(string label);
    int slot;
    slot = next_slot;
    next_slot = (next_slot + 1) % JOB_SLOTS;
    job_label[slot] = label;
    job_decoded[slot] = 1'b0;
    return slot;
  endfunction

  function automatic bit status_matches(logic [63:0] status, int level1, int level2, int level3, int uncorrectable, int failed_level);
    return (level1 == NONE || int'(status[14:8]) == level1)
        && (level2 == NONE || int'(status[22:16]) == level2)
        && (level3 == NONE || int'(status[30:24]) == level3)
        && (uncorrectable == NONE || int'(status[0]) == uncorrectable)
        && (failed_level == NONE || int'(status[3:2]) == failed_level)
        && !status[1];
  endfunction

  // Row passes of each level, found with the model's row and column decodes
  int passes [4];
  int listed_erased [4];
  int listed_lower [4];
  int listed_upper [4];
  int listed_both [4];

  function automatic void count_passes(frame_beats_t beats, int max_level);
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
    bit ok_a;
    bit ok_b;
    int first;

    for (int level = 0; level < 4; level++) begin
      passes[level] = 0;
      listed_erased[level] = 0;
      listed_lower[level] = 0;
      listed_upper[level] = 0;
      listed_both[level] = 0;
    end

    // decode level 1
    for (int r = 0; r < 64; r++) begin
      received[r] = row_syndromes(beats, r);
      outer[r] = received[r][79:40];
      flips_level[r] = 0;
      failed[r] = 1'b0;
      if (received[r][39:0] != '0) begin
        passes[1]++;
        result = decode_row(level_syndromes(received[r], outer[r], 1), 4);
        if (result.ok) begin
          flips_level[r] = 1;
          outer[r] = received[r][79:40] ^ result.terms;
        end else begin
          failed[r] = 1'b1;
        end
      end
    end

    // list rows by column and pass them at levels 2 and 3
    for (int level = 2; level <= max_level; level++) begin
      first = (level == 2) ? 0 : 20;
      for (int r = 0; r < 64; r++) begin
        erased[r] = failed[r];
        column_a[r] = outer[r][first +: 10];
        column_b[r] = outer[r][first + 10 +: 10];
      end
      ok_a = rs_decode_column(column_a, erased, (level == 2) ? 8 : 4, fix_a, rows_a);
      ok_b = rs_decode_column(column_b, erased, (level == 2) ? 8 : 4, fix_b, rows_b);
      if (!ok_a || !ok_b) begin
        return;
      end
      for (int r = 0; r < 64; r++) begin
        outer[r][first +: 10] = outer[r][first +: 10] ^ fix_a[r];
        outer[r][first + 10 +: 10] = outer[r][first + 10 +: 10] ^ fix_b[r];
        if (erased[r]) listed_erased[level]++;
        else if (rows_a[r] && rows_b[r]) listed_both[level]++;
        else if (rows_a[r]) listed_lower[level]++;
        else if (rows_b[r]) listed_upper[level]++;
        if (erased[r] || rows_a[r] || rows_b[r]) begin
          if (flips_level[r] != 0) begin
            passes[level]++;
            flips_level[r] = 0;
          end
          passes[level]++;
          result = decode_row(level_syndromes(received[r], outer[r], level), 2 * level + 2);
          failed[r] = !result.ok;
          if (result.ok) begin
            flips_level[r] = level;
            if (level == 2) outer[r][39:20] = received[r][79:60] ^ result.terms[39:20];
          end
        end
      end
    end
  endfunction

  function automatic string pass_summary();
    string text;
    text = $sformatf("%0d level-1 passes", passes[1]);
    for (int level = 2; level <= 3; level++) begin
      text = {text, $sformatf("; level %0d lists %0d erased, %0d by O%0d only, %0d by O%0d only, %0d by both, %0d passes",
                              level, listed_erased[level], listed_lower[level], (level == 2) ? 9 : 13,
                              listed_upper[level], (level == 2) ? 11 : 15, listed_both[level], passes[level])};
    end
    return text;
  endfunction

  // Build a frame and check that the model decodes it the way the test means
  task automatic prepare(input int slot, input int data_kind, input int recipe, input int level,
                         input int level1, input int level2, input int level3, input int uncorrectable,
                         input int failed_level, input int split2 = NONE, input int passes2 = NONE,
                         input int split3 = NONE, input int passes3 = NONE);
    logic [63:0] status;
    bit counts_match;
    for (int attempt = 0; attempt < 8; attempt++) begin
      job_beats[slot] = build_frame(data_kind, recipe);
      job_output[slot] = decode_frame(job_beats[slot], level, 0);
      job_level[slot] = level;
      job_decoded[slot] = 1'b1;
      status = status_of(job_output[slot]);
      counts_match = 1'b1;
      if (split2 != NONE || passes2 != NONE || split3 != NONE || passes3 != NONE) begin
        count_passes(job_beats[slot], level);
        counts_match = (split2 == NONE || (listed_lower[2] == split2 && listed_upper[2] == split2))
                    && (passes2 == NONE || passes[2] == passes2)
                    && (split3 == NONE || (listed_lower[3] == split3 && listed_upper[3] == split3))
                    && (passes3 == NONE || passes[3] == passes3);
      end
      if (status_matches(status, level1, level2, level3, uncorrectable, failed_level) && counts_match) begin
        if (split2 != NONE || passes2 != NONE || split3 != NONE || passes3 != NONE) begin
          note($sformatf("%s: %s", job_label[slot], pass_summary()));
        end
        return;
      end
    end
    fail($sformatf("%s: no draw of recipe %0d decodes as intended (model status %h)",
                   job_label[slot], recipe, status));
  endtask

  task automatic prepare_raw(input int slot, input int data_kind, input int recipe);
    job_beats[slot] = build_frame(data_kind, recipe);
    job_decoded[slot] = 1'b0;
  endtask

  function automatic void queue_job(int slot, int start, int cut = CUT_NONE, int cut_beat = 0, int length = FRAME_BEATS);
    stream_job_t job;
    if (start < cycle + 2) begin
      fail($sformatf("stream job %s queued for edge %0d, too late", job_label[slot], start));
    end
    job.slot = slot;
    job.start = start;
    job.length = length;
    job.cut = cut;
    job.cut_beat = cut_beat;
    job_queue.push_back(job);
    if (length == FRAME_BEATS && start > last_queued_start) begin
      last_queued_start = start;
    end
  endfunction

  // Stream driver; a beat driven here is sampled on edge cycle + 1
  bit driver_active = 1'b0;
  stream_job_t driver_job;
  int driver_index = 0;
  bit driver_gap_done = 1'b0;
  int drive_slot = NONE;
  int drive_index = 0;
  int jobs_finished = 0;

  always @(negedge clk) begin : stream_driver
    logic [63:0] data;
    if (!driver_active && job_queue.size() > 0) begin
      if (job_queue[0].start == cycle + 1) begin
        driver_job = job_queue.pop_front();
        driver_active = 1'b1;
        driver_index = 0;
        driver_gap_done = 1'b0;
      end else if (job_queue[0].start <= cycle) begin
        fail($sformatf("stream job %s missed its start edge %0d", job_label[job_queue[0].slot], job_queue[0].start));
        void'(job_queue.pop_front());
      end
    end

    if (driver_active && driver_job.cut == CUT_GAP && driver_index == driver_job.cut_beat && !driver_gap_done) begin
      driver_gap_done = 1'b1;
      s_axis_tvalid = 1'b0;
      s_axis_tuser = 1'b0;
      s_axis_tlast = 1'b0;
      s_axis_tdata = {next_random(), next_random()};
      drive_slot = NONE;
    end else if (driver_active) begin
      data = job_beats[driver_job.slot][driver_index];
      s_axis_tdata = data;
      s_axis_tvalid = (driver_job.cut != CUT_USER_ONLY);
      s_axis_tuser = (driver_index == 0 && driver_job.cut != CUT_NO_USER)
                  || (driver_job.cut == CUT_USER && driver_index == driver_job.cut_beat);
      s_axis_tlast = (driver_index == FRAME_BEATS - 1 && driver_job.cut != CUT_NO_LAST)
                  || (driver_job.cut == CUT_LAST && driver_index == driver_job.cut_beat)
                  || (driver_job.cut == CUT_NO_USER && driver_index == driver_job.length - 1);
      drive_slot = driver_job.slot;
      drive_index = driver_index;
      driver_index++;
      if (driver_index == driver_job.length) begin
        driver_active = 1'b0;
        jobs_finished++;
      end
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tuser = 1'b0;
      s_axis_tlast = 1'b0;
      s_axis_tdata = {next_random(), next_random()};
      drive_slot = NONE;
    end
  end

  // Reset history, kept on clk rising edges
  int core_low_run = 0;
  int core_low_edge = 0;
  int core_high_edge = 0;
  int any_reset_edge = 0;
  int reset_generation = 0;
  int axil_reset_generation = 0;
  bit reset_pending = 1'b1;
  int both_high_edge = 0;
  int access_count = 0;

  // Expected output frames
  frame_output_t ring_beats [RING_SLOTS];
  int ring_cycle [RING_SLOTS];
  int ring_start [RING_SLOTS];
  int ring_sequence [RING_SLOTS];
  int ring_head = 0;
  int ring_count = 0;
  int observed_latency [$];
  int observed_first [$];

  function automatic void flush_ring();
    ring_head = 0;
    ring_count = 0;
  endfunction

  // Receiver rules, applied to each sampled beat
  bit frame_open = 1'b0;
  int frame_beat = 0;
  int frame_start_edge = 0;
  int frame_level = 1;
  int frame_sequence = 0;
  int frame_slot = NONE;
  bit frame_from_slot = 1'b0;
  frame_beats_t frame_capture;
  bit have_accept = 1'b0;
  int last_accept_edge = 0;
  int next_sequence = 0;
  int ctrl_writes_in_flight = 0;

  function automatic void abort_frame(string reason);
    frame_open = 1'b0;
    note($sformatf("frame %0d aborted (%s)", frame_sequence, reason));
    dropped_event(reason);
  endfunction

  function automatic void complete_frame();
    frame_output_t out;
    int tail;
    bit same;
    frame_open = 1'b0;
    same = frame_from_slot && frame_slot != NONE && job_decoded[frame_slot] && job_level[frame_slot] == frame_level;
    if (same) begin
      for (int b = 0; b < FRAME_BEATS; b++) begin
        if (frame_capture[b] !== job_beats[frame_slot][b]) begin
          same = 1'b0;
        end
      end
    end
    if (same) begin
      out = job_output[frame_slot];
    end else begin
      out = decode_frame(frame_capture, frame_level, 0);
    end
    out[512][63:48] = 16'(frame_sequence);
    if (ring_count == RING_SLOTS) begin
      fail("expected-output ring overflow");
      return;
    end
    tail = (ring_head + ring_count) % RING_SLOTS;
    ring_beats[tail] = out;
    ring_cycle[tail] = frame_start_edge + OUTPUT_LATENCY;
    ring_start[tail] = frame_start_edge;
    ring_sequence[tail] = frame_sequence;
    ring_count++;
  endfunction

  function automatic void receive_beat();
    bit accepted;
    if (cycle <= core_high_edge + 1) begin
      if (s_axis_tvalid && s_axis_tuser) begin
        fail("stimulus: frame start before the second edge after rst_n rises");
      end
      return;
    end
    if (!s_axis_tvalid) begin
      if (frame_open) abort_frame("gap");
      return;
    end
    if (s_axis_tuser) begin
      if (frame_open) begin
        abort_frame("tuser inside the frame");
        return;
      end
      if (ctrl_writes_in_flight != 0) begin
        fail("stimulus: frame start while a CTRL write is in flight");
      end
      accepted = shadow_ctrl[0] && (!have_accept || cycle - last_accept_edge >= FRAME_SPACING);
      if (!accepted) begin
        if (shadow_ctrl[0]) note("start rejected (spacing)");
        else note("start rejected (disabled)");
        dropped_event("rejected");
        return;
      end
      have_accept = 1'b1;
      last_accept_edge = cycle;
      shadow_accepted = saturating_add(shadow_accepted, 1);
      frame_open = 1'b1;
      frame_beat = 0;
      frame_start_edge = cycle;
      frame_level = shadow_max_level();
      frame_sequence = next_sequence;
      next_sequence = (next_sequence + 1) % 65536;
      frame_slot = drive_slot;
      frame_from_slot = (drive_slot != NONE && drive_index == 0);
      frame_capture[0] = s_axis_tdata;
      note($sformatf("frame %0d accepted (%s, max_level %0d)", frame_sequence,
                     (drive_slot == NONE) ? "?" : job_label[drive_slot], frame_level));
      if (s_axis_tlast) abort_frame("tlast on beat 0");
      return;
    end
    if (!frame_open) begin
      return;
    end
    frame_beat++;
    frame_capture[frame_beat] = s_axis_tdata;
    if (drive_slot != frame_slot || drive_index != frame_beat) begin
      frame_from_slot = 1'b0;
    end
    if (frame_beat < FRAME_BEATS - 1) begin
      if (s_axis_tlast) abort_frame("early tlast");
    end else if (!s_axis_tlast) begin
      abort_frame("no tlast on beat 591");
    end else begin
      complete_frame();
    end
  endfunction

  // AXI4-Lite monitor state
  logic awready_seen = 1'b0;
  logic wready_seen = 1'b0;
  logic arready_seen = 1'b0;
  logic bvalid_seen = 1'b0;
  logic rvalid_seen = 1'b0;
  logic [1:0] bresp_seen = '0;
  logic [1:0] rresp_seen = '0;
  logic [31:0] rdata_seen = '0;
  int outstanding = 0;
  bit response_must_fail = 1'b0;
  bit b_hold = 1'b0;
  bit r_hold = 1'b0;
  logic [1:0] b_hold_resp;
  logic [1:0] r_hold_resp;
  logic [31:0] r_hold_data;
  int axil_low_run = 0;
  bit write_waited = 1'b0;
  int last_aw_edge = 0;
  int last_aw_generation = 0;
  int last_ar_edge = 0;
  int last_b_edge = 0;
  int last_r_edge = 0;

  function automatic void check_response_code(logic [1:0] response, string channel);
    if (response != OKAY && response != SLVERR) begin
      fail($sformatf("%s response code %b is neither OKAY nor SLVERR", channel, response));
    end
    if (response_must_fail && response != SLVERR) begin
      fail($sformatf("%s response to an access taken during rst_n is not SLVERR", channel));
    end
  endfunction

  function automatic void axil_edge();
    bit aw;
    bit w;
    bit ar;
    bit b;
    bit r;

    // idle from the second edge that samples axil_rst_n low, since the reset has a boundary register
    if (axil_low_run >= 2 && (awready_seen || wready_seen || arready_seen || bvalid_seen || rvalid_seen)) begin
      fail($sformatf("AXI4-Lite outputs not idle in axil_rst_n (awready %b wready %b arready %b bvalid %b rvalid %b)",
                     awready_seen, wready_seen, arready_seen, bvalid_seen, rvalid_seen));
    end
    axil_low_run = axil_rst_n ? 0 : axil_low_run + 1;
    if (!axil_rst_n) begin
      outstanding = 0;
      b_hold = 1'b0;
      r_hold = 1'b0;
      write_waited = 1'b0;
      return;
    end

    // valid held until ready
    if (b_hold && (!bvalid_seen || bresp_seen !== b_hold_resp)) begin
      fail("bvalid or bresp changed before bready");
    end
    if (r_hold && (!rvalid_seen || rresp_seen !== r_hold_resp || rdata_seen !== r_hold_data)) begin
      fail("rvalid, rresp or rdata changed before rready");
    end

    aw = s_axil_awvalid && awready_seen;
    w = s_axil_wvalid && wready_seen;
    ar = s_axil_arvalid && arready_seen;
    b = bvalid_seen && s_axil_bready;
    r = rvalid_seen && s_axil_rready;

    if (awready_seen !== wready_seen) begin
      fail("awready and wready differ");
    end
    if (aw != w) begin
      fail("write address and data taken apart");
    end
    if (b) begin
      if (outstanding != 1) fail("write response without a write");
      check_response_code(bresp_seen, "write");
      outstanding = 0;
      last_b_edge = cycle;
    end
    if (r) begin
      if (outstanding != 2) fail("read response without a read");
      check_response_code(rresp_seen, "read");
      outstanding = 0;
      last_r_edge = cycle;
    end
    if (aw || ar) begin
      access_count++;
      if (outstanding != 0) fail("access taken while another is outstanding");
      if (aw && ar) fail("read and write taken together");
      if (ar && write_waited && s_axil_awvalid && s_axil_wvalid) fail("read taken while a write waits");
      if (both_high_edge != 0 && cycle - both_high_edge < 4) begin
        fail("access taken before the second axil_clk edge after the resets");
      end
      if (core_low_run >= 5) fail("access taken while rst_n is low");
      response_must_fail = (core_low_run >= 1) || (cycle - core_low_edge <= 1);
      outstanding = aw ? 1 : 2;
      if (aw) begin
        last_aw_edge = cycle;
        last_aw_generation = reset_generation;
      end
      if (ar) last_ar_edge = cycle;
    end

    // arready is registered, so a write that only appears on the handshake edge cannot be seen
    write_waited = s_axil_awvalid && s_axil_wvalid && !aw;
    b_hold = bvalid_seen && !s_axil_bready;
    b_hold_resp = bresp_seen;
    r_hold = rvalid_seen && !s_axil_rready;
    r_hold_resp = rresp_seen;
    r_hold_data = rdata_seen;
  endfunction

  // Rising-edge sampling: resets, input stream, AXI4-Lite handshakes
  always @(posedge clk) begin : edge_sampler
    if (!rst_n) begin
      if (core_low_run == 0) begin
        reset_generation++;
      end
      core_low_run++;
      core_low_edge = cycle;
      any_reset_edge = cycle;
      reset_pending = 1'b1;
      reset_shadow();
      frame_open = 1'b0;
      have_accept = 1'b0;
      next_sequence = 0;
      flush_ring();
    end else begin
      if (core_low_run != 0) begin
        core_high_edge = cycle;
      end
      core_low_run = 0;
    end
    if (!axil_rst_n) begin
      any_reset_edge = cycle;
      reset_pending = 1'b1;
    end
    if (!rst_n && !axil_rst_n) begin
      access_count = 0;
    end

    if (rst_n) begin
      receive_beat();
    end

    if (axil_clk) begin
      if (rst_n && axil_rst_n && reset_pending) begin
        reset_pending = 1'b0;
        both_high_edge = cycle;
      end
      axil_edge();
    end
  end

  // Output checks on falling edges, where every output has settled
  int output_beat = NONE;
  int beat_errors = 0;

  function automatic void check_output_beat();
    int slot;
    beat_t expected;
    string where;
    slot = ring_head;
    expected = ring_beats[slot][output_beat];

    if (!m_axis_tvalid) begin
      fail($sformatf("frame %0d: beat %0d missing (m_axis_tvalid low)", ring_sequence[slot], output_beat));
      output_beat = NONE;
      ring_head = (ring_head + 1) % RING_SLOTS;
      ring_count--;
      return;
    end
    if (output_beat == 0) begin
      observed_first.push_back(cycle);
      observed_latency.push_back(cycle - ring_start[slot]);
    end
    if (m_axis_tuser !== (output_beat == 0)) begin
      fail($sformatf("frame %0d: m_axis_tuser is %b on beat %0d", ring_sequence[slot], m_axis_tuser, output_beat));
    end
    if (m_axis_tlast !== (output_beat == OUTPUT_BEATS - 1)) begin
      fail($sformatf("frame %0d: m_axis_tlast is %b on beat %0d", ring_sequence[slot], m_axis_tlast, output_beat));
    end
    if (output_beat == OUTPUT_BEATS - 1 && m_axis_tdata[1] === 1'b1) begin
      fail($sformatf("frame %0d: late bit set in the status beat, decoding was cut off at the deadline",
                     ring_sequence[slot]));
    end
    if (m_axis_tdata !== expected) begin
      beat_errors++;
      if (output_beat == OUTPUT_BEATS - 1) begin
        where = "status";
      end else begin
        where = $sformatf("row %0d word %0d", output_beat / 8, output_beat % 8);
      end
      if (beat_errors <= 4) begin
        fail($sformatf("frame %0d beat %0d (%s): expected %h, got %h, differing bits %h",
                       ring_sequence[slot], output_beat, where, expected, m_axis_tdata, expected ^ m_axis_tdata));
      end else begin
        error_count++;
      end
    end

    if (output_beat == OUTPUT_BEATS - 1) begin
      status_event(expected);
      frames_checked++;
      note($sformatf("frame %0d sent, %0d of 513 beats differ, status %h", ring_sequence[slot], beat_errors, m_axis_tdata));
      output_beat = NONE;
      ring_head = (ring_head + 1) % RING_SLOTS;
      ring_count--;
    end else begin
      output_beat++;
    end
  endfunction

  function automatic void check_irq();
    logic expected;
    if (irq_check_hold || writes_in_flight != 0) return;
    if (cycle - irq_change_edge < IRQ_SETTLE || cycle - any_reset_edge < IRQ_SETTLE) return;
    expected = |(shadow_irq_status & shadow_irq_enable);
    if (irq !== expected) begin
      if (irq_wrong_since == 0) begin
        fail($sformatf("irq is %b, IRQ_STATUS %b and IRQ_ENABLE %b give %b",
                       irq, shadow_irq_status, shadow_irq_enable, expected));
        irq_wrong_since = cycle;
      end
    end else if (irq_wrong_since != 0) begin
      note($sformatf("irq right again after %0d cycles", cycle - irq_wrong_since));
      irq_wrong_since = 0;
    end
  endfunction

  always @(negedge clk) begin : output_monitor
    awready_seen = s_axil_awready;
    wready_seen = s_axil_wready;
    arready_seen = s_axil_arready;
    bvalid_seen = s_axil_bvalid;
    rvalid_seen = s_axil_rvalid;
    bresp_seen = s_axil_bresp;
    rresp_seen = s_axil_rresp;
    rdata_seen = s_axil_rdata;

    if (checks_on) begin
      // known control outputs
      if ($isunknown({m_axis_tvalid, m_axis_tuser, m_axis_tlast, s_axil_awready, s_axil_wready,
                      s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq})) begin
        fail("unknown value on a control output");
      end
      if (m_axis_tvalid && $isunknown(m_axis_tdata)) fail("unknown value on m_axis_tdata");
      if (s_axil_bvalid && $isunknown(s_axil_bresp)) fail("unknown value on s_axil_bresp");
      if (s_axil_rvalid && $isunknown({s_axil_rresp, s_axil_rdata})) fail("unknown value on s_axil_rdata");

      // stream output
      if (core_low_run >= 2 && m_axis_tvalid) begin
        fail("m_axis_tvalid high while rst_n is low");
      end
      if (core_low_run >= 1) begin
        output_beat = NONE;
      end else begin
        if (output_beat == NONE && ring_count > 0 && cycle == ring_cycle[ring_head]) begin
          output_beat = 0;
          beat_errors = 0;
        end
        if (output_beat == NONE && ring_count > 0 && cycle > ring_cycle[ring_head]) begin
          fail($sformatf("frame %0d: output not checked from cycle %0d", ring_sequence[ring_head], ring_cycle[ring_head]));
          ring_head = (ring_head + 1) % RING_SLOTS;
          ring_count--;
        end
        if (output_beat != NONE) begin
          check_output_beat();
        end else if (m_axis_tvalid || m_axis_tuser || m_axis_tlast) begin
          fail($sformatf("unexpected m_axis beat (tvalid %b tuser %b tlast %b data %h)",
                         m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata));
        end
      end

      check_irq();
    end
  end

  // AXI4-Lite master; every step is a clk falling edge just before an axil_clk rising edge
  task automatic axil_step();
    do begin
      @(negedge clk);
    end while (axil_clk !== 1'b0);
  endtask

  task automatic axil_wait_until(int when);
    if (when % 2 != 0) begin
      fail($sformatf("stimulus: access at %0d is not on an axil_clk step", when));
    end
    while (cycle < when) begin
      @(negedge clk);
    end
    if (cycle != when || axil_clk !== 1'b0) begin
      fail($sformatf("stimulus: access meant for %0d presented at %0d", when, cycle));
    end
  endtask

  // outcome: 0 not taken, 1 taken, 2 response seen, 3 complete
  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output int outcome,
                            input int when = 0, input int hold = 0);
    int waited;
    int generation;
    int axil_generation;
    bit ctrl;
    response = 2'bxx;
    outcome = 0;
    ctrl = (address == ADDR_CTRL);
    writes_in_flight++;
    if (ctrl) ctrl_writes_in_flight++;
    if (when != 0) begin
      axil_wait_until(when);
    end else begin
      axil_step();
    end
    axil_generation = axil_reset_generation;

    // address and data together
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    waited = 0;
    while (!(s_axil_awready && s_axil_wready) && axil_generation == axil_reset_generation && waited <= ACCESS_TIMEOUT) begin
      axil_step();
      waited++;
    end
    if (axil_generation == axil_reset_generation && waited <= ACCESS_TIMEOUT) begin
      axil_step();
      outcome = 1;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;

    // a write taken before rst_n is undone by it, one taken after it stands
    generation = last_aw_generation;

    // response
    waited = 0;
    while (outcome == 1 && !s_axil_bvalid && axil_generation == axil_reset_generation && waited <= ACCESS_TIMEOUT) begin
      axil_step();
      waited++;
    end
    if (outcome == 1 && s_axil_bvalid && axil_generation == axil_reset_generation) begin
      outcome = 2;
      response = s_axil_bresp;
      repeat (hold) begin
        if (axil_generation == axil_reset_generation) axil_step();
      end
    end
    if (outcome == 2 && axil_generation == axil_reset_generation) begin
      s_axil_bready = 1'b1;
      response = s_axil_bresp;
      axil_step();
      s_axil_bready = 1'b0;
      outcome = 3;
    end
    if (waited > ACCESS_TIMEOUT) begin
      fail($sformatf("write to %h: no response after %0d steps (outcome %0d)", address, waited, outcome));
    end

    if (outcome >= 2 && response == OKAY && generation == reset_generation) begin
      apply_write(address, data, strobe);
    end
    writes_in_flight--;
    if (ctrl) ctrl_writes_in_flight--;
    irq_change_edge = cycle;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                           output int outcome, input int when = 0, input int hold = 0);
    int waited;
    int axil_generation;
    data = 'x;
    response = 2'bxx;
    outcome = 0;
    if (when != 0) begin
      axil_wait_until(when);
    end else begin
      axil_step();
    end
    axil_generation = axil_reset_generation;

    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    while (!s_axil_arready && axil_generation == axil_reset_generation && waited <= ACCESS_TIMEOUT) begin
      axil_step();
      waited++;
    end
    if (axil_generation == axil_reset_generation && waited <= ACCESS_TIMEOUT) begin
      axil_step();
      outcome = 1;
    end
    s_axil_arvalid = 1'b0;

    waited = 0;
    while (outcome == 1 && !s_axil_rvalid && axil_generation == axil_reset_generation && waited <= ACCESS_TIMEOUT) begin
      axil_step();
      waited++;
    end
    if (outcome == 1 && s_axil_rvalid && axil_generation == axil_reset_generation) begin
      outcome = 2;
      response = s_axil_rresp;
      repeat (hold) begin
        if (axil_generation == axil_reset_generation) axil_step();
      end
    end
    if (outcome == 2 && axil_generation == axil_reset_generation) begin
      s_axil_rready = 1'b1;
      data = s_axil_rdata;
      response = s_axil_rresp;
      axil_step();
      s_axil_rready = 1'b0;
      outcome = 3;
    end
    if (waited > ACCESS_TIMEOUT) begin
      fail($sformatf("read of %h: no response after %0d steps (outcome %0d)", address, waited, outcome));
    end
  endtask

  task automatic write_ok(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                          input int when = 0);
    logic [1:0] response;
    int outcome;
    axil_write(address, data, strobe, response, outcome, when);
    if (outcome != 3 || response != OKAY) begin
      fail($sformatf("write of %h to %h: outcome %0d, response %b", data, address, outcome, response));
    end
  endtask

  task automatic read_value(input logic [7:0] address, output logic [31:0] data, input int when = 0);
    logic [1:0] response;
    int outcome;
    axil_read(address, data, response, outcome, when);
    if (outcome != 3 || response != OKAY) begin
      fail($sformatf("read of %h: outcome %0d, response %b", address, outcome, response));
    end
  endtask

  task automatic read_expect(input logic [7:0] address, input string label, input int when = 0);
    logic [31:0] data;
    read_value(address, data, when);
    if (data !== expected_register(address)) begin
      fail($sformatf("%s: register %h reads %h, expected %h", label, address, data, expected_register(address)));
    end
  endtask

  task automatic check_registers(input string label);
    logic [7:0] addresses [11];
    addresses = '{ADDR_ID, ADDR_CTRL, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_FRAMES_ACCEPTED,
                  ADDR_FRAMES_DROPPED, ADDR_FRAMES_UNCORR, ADDR_ROWS_FAILED, ADDR_BITS_CORRECTED,
                  ADDR_LAST_STATUS, ADDR_UNMAPPED};
    foreach (addresses[i]) begin
      read_expect(addresses[i], label);
    end
    note($sformatf("registers checked (%s)", label));
  endtask

  // Resets; each changes a quarter cycle after a falling edge, so that an access presented on
  // that falling edge is always presented before the reset, on every simulator
  task automatic pulse_reset(input bit core, input bit axil, input int length);
    @(negedge clk);
    #(low_time / 2.0);
    if (core) rst_n = 1'b0;
    if (axil) begin
      axil_rst_n = 1'b0;
      axil_reset_generation++;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
    end
    repeat (length) @(negedge clk);
    #(low_time / 2.0);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
  endtask

  // First sampled low on edge when, first sampled high on edge when + length
  task automatic pulse_reset_at(input int when, input bit core, input bit axil, input int length);
    if (cycle > when - 2) begin
      fail($sformatf("stimulus: reset meant for edge %0d asked at %0d", when, cycle));
    end
    while (cycle < when - 2) @(negedge clk);
    pulse_reset(core, axil, length);
  endtask

  // Helpers for the tests
  function automatic void stop_stream();
    job_queue.delete();
    driver_active = 1'b0;
  endfunction

  task automatic wait_until(int when);
    while (cycle < when) @(negedge clk);
  endtask

  function automatic int next_step(int from);
    return (from % 2 == 0) ? from : from + 1;
  endfunction

  function automatic int next_start();
    int start;
    start = cycle + 8;
    if (have_accept && last_accept_edge + FRAME_SPACING > start) start = last_accept_edge + FRAME_SPACING;
    if (last_queued_start != 0 && last_queued_start + FRAME_SPACING > start) start = last_queued_start + FRAME_SPACING;
    return start;
  endfunction

  task automatic set_ctrl(input logic [2:0] value);
    if (shadow_ctrl[2:0] != value) begin
      write_ok(ADDR_CTRL, {29'b0, value});
    end
  endtask

  task automatic configure(input logic [2:0] ctrl, input logic [2:0] irq_enable);
    write_ok(ADDR_CTRL, {29'b0, ctrl});
    write_ok(ADDR_IRQ_ENABLE, {29'b0, irq_enable});
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((job_queue.size() > 0 || driver_active || frame_open || ring_count > 0) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail("frames still in flight after 20000 cycles");
    end
    wait_until(cycle + IRQ_SETTLE + 4);
  endtask

  // Send one frame of a recipe at the next free start, with max_level set first
  task automatic send_recipe(input string label, input int data_kind, input int recipe, input int level,
                             input int level1, input int level2, input int level3, input int uncorrectable,
                             input int failed_level, input int ctrl_level = NONE);
    int slot;
    int start;
    slot = take_slot(label);
    prepare(slot, data_kind, recipe, level, level1, level2, level3, uncorrectable, failed_level);
    set_ctrl({(ctrl_level == NONE) ? 2'(level) : 2'(ctrl_level), 1'b1});
    start = next_start();
    queue_job(slot, start);
    wait_until(start + 1);
  endtask

  // Build a frame of a heavy recipe, checked for its status and its row passes
  task automatic prepare_heavy(input int slot, input int recipe);
    case (recipe)
      RECIPE_SPLIT_LEVEL2: prepare(slot, DATA_RANDOM, recipe, 3, 0, 4, 4, 0, 0, 4, 16, 0, 4);
      RECIPE_SPLIT_LEVEL3: prepare(slot, DATA_RANDOM, recipe, 3, 8, 8, 2, 1, 3, 0, 8, 2, 8);
      default: prepare(slot, DATA_RANDOM, RECIPE_WORST, 3, 8, 4, 4, 0, 0, 0, 8, 0, 4);
    endcase
  endtask

  // Send count frames one every 1,184 cycles, alternating between two recipes
  task automatic send_back_to_back(input string label, input int count, input int first_recipe,
                                   input int second_recipe);
    int slots [JOB_SLOTS];
    int start;
    set_ctrl(3'b111);
    for (int f = 0; f < count; f++) begin
      slots[f] = take_slot($sformatf("%s %0d", label, f));
      prepare_heavy(slots[f], (f % 2 == 0) ? first_recipe : second_recipe);
    end
    note($sformatf("%0d frames (%s), one every 1,184 cycles", count, label));
    start = next_start();
    for (int f = 0; f < count; f++) begin
      queue_job(slots[f], start + f * FRAME_SPACING);
    end
    drain();
  endtask

  // Power-up: both resets for the minimum of 4 clk cycles
  task automatic start_run();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (2) @(negedge clk);
    checks_on = 1'b1;
    note("out of reset");
  endtask

  // Tests
  task automatic test_clean();
    configure(3'b111, 3'b111);
    check_registers("after configuration");
    send_recipe("zeros", DATA_ZEROS, RECIPE_CLEAN, 3, 0, 0, 0, 0, 0);
    send_recipe("ones", DATA_ONES, RECIPE_CLEAN, 3, 0, 0, 0, 0, 0);
    send_recipe("random", DATA_RANDOM, RECIPE_CLEAN, 3, 0, 0, 0, 0, 0);
    send_recipe("random max_level 2", DATA_RANDOM, RECIPE_CLEAN, 2, 0, 0, 0, 0, 0);
    send_recipe("random max_level 1", DATA_RANDOM, RECIPE_CLEAN, 1, 0, 0, 0, 0, 0);
    send_recipe("random max_level 0", DATA_RANDOM, RECIPE_CLEAN, 1, 0, 0, 0, 0, 0, 0);
    drain();
    check_registers("after clean frames");
  endtask

  task automatic test_level1();
    configure(3'b111, 3'b111);
    send_recipe("zeros, 4 errors in every row", DATA_ZEROS, RECIPE_L1_EVERY_ROW, 3, 0, 0, 0, 0, 0);
    send_recipe("0 to 4 errors a row", DATA_RANDOM, RECIPE_L1_MIXED, 1, 0, 0, 0, 0, 0);
    send_recipe("parity errors only", DATA_RANDOM, RECIPE_L1_PARITY, 1, 0, 0, 0, 0, 0);
    send_recipe("first and last bits", DATA_RANDOM, RECIPE_L1_EDGES, 2, 0, 0, 0, 0, 0);
    send_recipe("ones, even words", DATA_ONES, RECIPE_L1_EVEN_WORDS, 3, 0, 0, 0, 0, 0);
    send_recipe("odd words", DATA_RANDOM, RECIPE_L1_ODD_WORDS, 3, 0, 0, 0, 0, 0);
    send_recipe("level-1 roots in failing rows, max_level 1", DATA_RANDOM, RECIPE_L2_FAIL_ROOTS, 1, 8, 0, 0, 1, 1);
    drain();
    check_registers("after level-1 frames");
  endtask

  task automatic test_level2();
    configure(3'b101, 3'b111);
    send_recipe("8 rows fail level 1", DATA_RANDOM, RECIPE_L2_EIGHT, 2, 8, 8, 0, 0, 0);
    send_recipe("level-1 roots in failing rows", DATA_RANDOM, RECIPE_L2_FAIL_ROOTS, 3, 8, 8, 0, 0, 0);
    send_recipe("zeros, 5 rows of 6 errors", DATA_ZEROS, RECIPE_L2_FIVE, 2, 5, 5, 0, 0, 0);
    send_recipe("RS parity rows erased", DATA_RANDOM, RECIPE_L2_PARITY_ROWS, 2, 8, 8, 0, 0, 0);
    send_recipe("one failing row", DATA_ONES, RECIPE_L2_SINGLE, 3, 1, 1, 0, 0, 0);
    drain();
    check_registers("after level-2 frames");
  endtask

  task automatic test_level3();
    configure(3'b111, 3'b111);
    send_recipe("error in every data word", DATA_RANDOM, RECIPE_L3_EACH_WORD, 3, 4, 3, 1, 0, 0);
    send_recipe("zeros, 4 heavy rows", DATA_ZEROS, RECIPE_L3_EIGHT, 3, 8, 4, 4, 0, 0);
    send_recipe("level-2 roots in failing rows", DATA_RANDOM, RECIPE_L3_FAIL_ROOTS, 3, 6, 2, 4, 0, 0);
    send_recipe("RS parity rows erased", DATA_RANDOM, RECIPE_L3_PARITY_ROWS, 3, 8, 4, 4, 0, 0);
    send_recipe("ones, 4 rows of 8 errors", DATA_ONES, RECIPE_L3_FOUR, 3, 4, 0, 4, 0, 0);
    drain();
    check_registers("after level-3 frames");
  endtask

  task automatic test_miscorrect();
    configure(3'b111, 3'b111);
    send_recipe("level 1 miscorrects", DATA_RANDOM, RECIPE_MIS_L1, 2, 0, 1, 0, 0, 0);
    send_recipe("level 1 miscorrects, 6 erasures", DATA_ZEROS, RECIPE_MIS_L1_FULL, 3, 6, 7, 0, 0, 0);
    send_recipe("level 2 miscorrects", DATA_RANDOM, RECIPE_MIS_L2, 3, 4, 4, 1, 0, 0);
    send_recipe("both miscorrect", DATA_RANDOM, RECIPE_MIS_BOTH, 3, 3, 4, 1, 0, 0);
    send_recipe("level 2 miscorrects, max_level 2", DATA_RANDOM, RECIPE_MIS_L2_ONLY, 2, 1, 1, 0, 0, 0);
    send_recipe("level 1 miscorrects, max_level 1", DATA_ONES, RECIPE_MIS_L1_ONLY, 1, 0, 0, 0, 0, 0);
    send_recipe("4 level-1 miscorrections", DATA_RANDOM, RECIPE_MIS_L1_FOUR, 3, 0, 4, 0, 0, 0);
    send_recipe("2 level-1 miscorrections, 4 erasures", DATA_RANDOM, RECIPE_MIS_L1_ERASED, 2, 4, 6, 0, 0, 0);
    send_recipe("2 level-2 miscorrections", DATA_ZEROS, RECIPE_MIS_L2_TWO, 3, 2, 2, 2, 0, 0);
    drain();
    check_registers("after miscorrected frames");

    // columns that list different rows
    send_back_to_back("O9 and O11 list 4 rows each", 1, RECIPE_SPLIT_LEVEL2, RECIPE_SPLIT_LEVEL2);
    send_back_to_back("O9 and O11 list 4 rows each", 4, RECIPE_SPLIT_LEVEL2, RECIPE_SPLIT_LEVEL2);
    send_back_to_back("O13 and O15 list 2 rows each", 1, RECIPE_SPLIT_LEVEL3, RECIPE_SPLIT_LEVEL3);
    send_back_to_back("O13 and O15 list 2 rows each", 4, RECIPE_SPLIT_LEVEL3, RECIPE_SPLIT_LEVEL3);
    check_registers("after frames with split lists");
  endtask

  task automatic test_uncorrectable();
    configure(3'b111, 3'b111);
    send_recipe("failing row, max_level 1", DATA_RANDOM, RECIPE_UNC_ONE_ROW, 1, 1, 0, 0, 1, 1);
    send_recipe("failing row, max_level 0", DATA_RANDOM, RECIPE_UNC_ONE_ROW, 1, 1, 0, 0, 1, 1, 0);
    send_recipe("8 errors, max_level 2", DATA_RANDOM, RECIPE_UNC_EIGHT_ERRORS, 2, 1, 0, 0, 1, 2);
    send_recipe("9 erasures", DATA_RANDOM, RECIPE_UNC_NINE_ROWS, 3, 9, 0, 0, 1, 2);
    send_recipe("5 erasures at level 3", DATA_ZEROS, RECIPE_UNC_FIVE_ROWS, 3, 5, 0, 0, 1, 3);
    send_recipe("12 errors in a row", DATA_RANDOM, RECIPE_UNC_HEAVY_ROW, 3, 4, 0, 3, 1, 3);
    send_recipe("every row fails level 1", DATA_RANDOM, RECIPE_UNC_ALL_ROWS, 3, 64, 0, 0, 1, 2);
    send_recipe("4 level-1 miscorrections and an erasure", DATA_RANDOM, RECIPE_UNC_RS2_ERRORS, 3, 1, 0, 0, 1, 2);
    send_recipe("2 level-2 miscorrections and an erasure", DATA_RANDOM, RECIPE_UNC_RS3_ERRORS, 3, 3, NONE, 0, 1, 3);

    // follow the failed RS decodes in both slots with frames that end at level 1
    // A slot keeps the outcome of its last RS decode until its next one, so a
    // frame that never reaches level 2 must still report failed_level 0.
    send_recipe("clean after an RS failure, max_level 1", DATA_RANDOM, RECIPE_CLEAN, 1, 0, 0, 0, 0, 0);
    send_recipe("clean after an RS failure, max_level 1", DATA_ZEROS, RECIPE_CLEAN, 1, 0, 0, 0, 0, 0);
    drain();
    check_registers("after uncorrectable frames");
  endtask

  task automatic test_framing();
    int slot;
    int clean;
    int errored;
    int start;

    configure(3'b110, 3'b100);
    clean = take_slot("clean");
    prepare(clean, DATA_RANDOM, RECIPE_CLEAN, 3, 0, 0, 0, 0, 0);

    // start while disabled
    note("start while disabled");
    start = cycle + 10;
    queue_job(clean, start);
    wait_until(start + FRAME_BEATS + 4);
    set_ctrl(3'b111);

    // spacing: 1,183 cycles rejected, 1,184 accepted, with the second start right after the first
    note("spacing at 1,183 and 1,184 cycles");
    start = next_start();
    queue_job(clean, start);
    queue_job(clean, start + FRAME_SPACING - 1, CUT_NONE, 0, 1);
    slot = take_slot("0 to 4 errors a row");
    prepare(slot, DATA_RANDOM, RECIPE_L1_MIXED, 3, 0, 0, 0, 0, 0);
    queue_job(slot, start + FRAME_SPACING);

    // beats outside a frame and tuser without tvalid
    note("beats outside a frame");
    queue_job(clean, start + FRAME_SPACING + 620, CUT_NO_USER, 0, 40);
    queue_job(clean, start + FRAME_SPACING + 700, CUT_USER_ONLY, 0, 3);

    // aborts of frames with errors in every row, so that corrections of the slot are in flight
    errored = take_slot("4 errors a row");
    prepare(errored, DATA_RANDOM, RECIPE_L1_EVERY_ROW, 3, 0, 0, 0, 0, 0);
    start = start + 2 * FRAME_SPACING;
    queue_job(errored, start, CUT_GAP, 300);
    queue_job(errored, start + FRAME_SPACING, CUT_USER, 100);
    wait_until(start + 2);
    note("aborts: gap, tuser");
    start = start + 2 * FRAME_SPACING;
    queue_job(errored, start, CUT_LAST, 500);
    queue_job(errored, start + FRAME_SPACING, CUT_NO_LAST);
    wait_until(start + 2);
    note("aborts: early tlast, no tlast");

    // the slot of the last abort, used again
    start = start + 2 * FRAME_SPACING;
    queue_job(errored, start, CUT_GAP, 591);
    slot = take_slot("slot used again after an abort");
    prepare(slot, DATA_RANDOM, RECIPE_L2_EIGHT, 3, 8, 8, 0, 0, 0);
    queue_job(slot, start + FRAME_SPACING);
    wait_until(start + 2);
    note("abort: gap before beat 591, then a frame in the slot of the previous abort");
    start = start + 2 * FRAME_SPACING;
    queue_job(errored, start, CUT_GAP, 1);
    queue_job(errored, start + FRAME_SPACING, CUT_LAST, 0);
    wait_until(start + 2);
    note("aborts: gap after beat 0, tlast on beat 0");

    // aborted starts count in the sequence number
    slot = take_slot("after the aborts");
    prepare(slot, DATA_RANDOM, RECIPE_L3_EIGHT, 3, 8, 4, 4, 0, 0);
    queue_job(slot, start + 2 * FRAME_SPACING);
    drain();
    check_registers("after framing errors");
  endtask

  // Sweep an event across a clearing write; the outcome must switch once from cleared to kept
  task automatic sweep_meeting(input bit counter);
    int kept [33];
    int first_kept;
    string name;
    int slot;
    int present;
    int handshake;
    int event_edge;
    int latency;
    logic [31:0] value;
    logic [7:0] address;
    logic [31:0] data;
    int switches;

    name = counter ? "FRAMES_DROPPED" : "IRQ_STATUS";
    address = counter ? ADDR_FRAMES_DROPPED : ADDR_IRQ_STATUS;
    data = counter ? 32'h0 : 32'h4;
    set_ctrl(3'b110);
    irq_check_hold = 1'b1;
    slot = take_slot("lone start");
    prepare_raw(slot, DATA_RANDOM, RECIPE_CLEAN);

    // measure the handshake delay of an idle slave
    present = next_step(cycle + 10);
    write_ok(address, data, 4'hF, present);
    latency = int'(last_aw_edge - present);

    // offsets -10 to +22 cycles from the handshake
    for (int i = 0; i < 33; i++) begin
      queue_job(slot, cycle + 4, CUT_NONE, 0, 1);
      present = next_step(cycle + 40);
      event_edge = present + latency + i - 10;
      queue_job(slot, event_edge, CUT_NONE, 0, 1);
      write_ok(address, data, counter ? 4'h1 << (i % 4) : 4'h1, present);
      if (last_aw_edge != present + latency) begin
        fail($sformatf("sweep: write taken at %0d, expected %0d", last_aw_edge, present + latency));
      end
      wait_until(event_edge + 30);
      read_value(address, value);
      if (counter) begin
        if (value > 1) fail($sformatf("sweep %0d: FRAMES_DROPPED reads %0d, expected 0 or 1", i, value));
        kept[i] = int'(value);
      end else begin
        kept[i] = int'(value[2]);
      end
    end

    switches = 0;
    first_kept = NONE;
    for (int i = 1; i < 33; i++) begin
      if (kept[i] != kept[i - 1]) switches++;
      if (kept[i] == 1 && first_kept == NONE) first_kept = i - 10;
    end
    if (kept[0] != 0 || kept[32] != 1 || switches != 1) begin
      fail($sformatf("%s sweep outcomes are not cleared and then kept: %p", name, kept));
    end else begin
      note($sformatf("%s sweep: events from %0d cycles after the handshake are kept",
                     name, first_kept));
    end

    // take the register values back into the shadow
    read_value(ADDR_IRQ_STATUS, value);
    set_irq_status(value[2:0]);
    read_value(ADDR_FRAMES_DROPPED, value);
    shadow_dropped = value;
    irq_check_hold = 1'b0;
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [1:0] response;
    int outcome;
    int slot;
    int present;
    int write_done;

    // reset values
    check_registers("reset values");
    read_expect(8'h3C, "unmapped");
    read_expect(8'hFC, "unmapped");

    // read-only and unmapped writes
    write_ok(ADDR_ID, 32'hFFFF_FFFF);
    write_ok(ADDR_LAST_STATUS, 32'hFFFF_FFFF);
    write_ok(ADDR_UNMAPPED, 32'hFFFF_FFFF);
    write_ok(8'hFC, 32'hFFFF_FFFF);
    check_registers("after writes to read-only and unmapped addresses");

    // byte strobes
    write_ok(ADDR_CTRL, 32'h1, 4'h1);
    read_expect(ADDR_CTRL, "CTRL");
    write_ok(ADDR_CTRL, 32'h6, 4'h0);
    read_expect(ADDR_CTRL, "CTRL without strobes");
    write_ok(ADDR_CTRL, 32'hFFFF_FF06, 4'hE);
    read_expect(ADDR_CTRL, "CTRL with upper strobes");
    write_ok(ADDR_CTRL, 32'hFFFF_FFFF, 4'hF);
    read_expect(ADDR_CTRL, "CTRL upper bits");
    write_ok(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'h1);
    read_expect(ADDR_IRQ_ENABLE, "IRQ_ENABLE");
    write_ok(ADDR_IRQ_ENABLE, 32'h0, 4'hE);
    read_expect(ADDR_IRQ_ENABLE, "IRQ_ENABLE with upper strobes");
    write_ok(ADDR_IRQ_ENABLE, 32'h0);
    write_ok(ADDR_CTRL, 32'h6);

    // address bits 1:0 are not decoded
    write_ok(ADDR_IRQ_ENABLE | 8'h3, 32'h2);
    read_expect(ADDR_IRQ_ENABLE | 8'h1, "IRQ_ENABLE at an unaligned address");
    read_expect(ADDR_ID | 8'h2, "ID at an unaligned address");
    write_ok(ADDR_IRQ_ENABLE | 8'h2, 32'h0);
    read_expect(ADDR_IRQ_ENABLE, "IRQ_ENABLE");

    // dropped starts, IRQ_STATUS and irq
    note("interrupt causes");
    slot = take_slot("lone start");
    prepare_raw(slot, DATA_RANDOM, RECIPE_CLEAN);
    for (int i = 0; i < 3; i++) queue_job(slot, cycle + 10 + 20 * i, CUT_NONE, 0, 1);
    wait_until(cycle + 80);
    read_expect(ADDR_IRQ_STATUS, "dropped");
    write_ok(ADDR_IRQ_ENABLE, 32'h4);
    wait_until(cycle + 20);
    write_ok(ADDR_IRQ_STATUS, 32'h4, 4'h0);
    write_ok(ADDR_IRQ_STATUS, 32'h3);
    read_expect(ADDR_IRQ_STATUS, "IRQ_STATUS after clearing other bits");
    wait_until(cycle + 20);
    write_ok(ADDR_IRQ_STATUS, 32'h4);
    read_expect(ADDR_IRQ_STATUS, "IRQ_STATUS after clearing dropped");
    write_ok(ADDR_IRQ_ENABLE, 32'h3);
    send_recipe("clean", DATA_RANDOM, RECIPE_CLEAN, 3, 0, 0, 0, 0, 0);
    send_recipe("failing row, max_level 1", DATA_RANDOM, RECIPE_UNC_ONE_ROW, 1, 1, 0, 0, 1, 1);
    drain();
    check_registers("after done and uncorrectable");
    write_ok(ADDR_IRQ_STATUS, 32'h1);
    wait_until(cycle + 20);
    write_ok(ADDR_IRQ_STATUS, 32'h2);
    check_registers("after clearing done and uncorrectable");

    // counters clear on a write with any strobe
    note("counter clears");
    write_ok(ADDR_FRAMES_ACCEPTED, 32'h0, 4'h0);
    write_ok(ADDR_FRAMES_DROPPED, 32'h0, 4'h0);
    check_registers("counters after writes without strobes");
    write_ok(ADDR_FRAMES_ACCEPTED, 32'h0, 4'h1);
    write_ok(ADDR_FRAMES_DROPPED, 32'h1234_5678, 4'h2);
    write_ok(ADDR_FRAMES_UNCORR, 32'hFFFF_FFFF, 4'h4);
    write_ok(ADDR_ROWS_FAILED, 32'h0, 4'h8);
    write_ok(ADDR_BITS_CORRECTED, 32'h0, 4'hF);
    check_registers("counters after clears");

    // an event in the cycle of a clearing write
    note("IRQ_STATUS write in the cycle of its event");
    sweep_meeting(1'b0);
    note("counter clear in the cycle of an increment");
    sweep_meeting(1'b1);

    // CTRL written while frames are in flight
    note("CTRL writes while frames are in flight");
    configure(3'b111, 3'b111);
    slot = take_slot("max_level 3 then CTRL write");
    prepare(slot, DATA_RANDOM, RECIPE_L3_EACH_WORD, 3, 4, 3, 1, 0, 0);
    present = next_start();
    queue_job(slot, present);
    wait_until(present + 10);
    write_ok(ADDR_CTRL, 32'h3);
    slot = take_slot("max_level 1 then disable");
    prepare(slot, DATA_RANDOM, RECIPE_L3_EACH_WORD, 1, 4, 0, 0, 1, 1);
    queue_job(slot, present + FRAME_SPACING);
    wait_until(present + FRAME_SPACING + 10);
    write_ok(ADDR_CTRL, 32'h2);
    slot = take_slot("start after disable");
    prepare_raw(slot, DATA_RANDOM, RECIPE_CLEAN);
    queue_job(slot, present + 2 * FRAME_SPACING);
    drain();
    check_registers("after CTRL writes in flight");

    // a read and a write presented together: the write goes first
    note("read and write in the same cycle");
    present = next_step(cycle + 10);
    fork
      write_ok(ADDR_CTRL, 32'h5, 4'hF, present);
      read_value(ADDR_CTRL, value, present);
    join
    if (value !== 32'h5) fail($sformatf("read beside a write of CTRL returns %h, expected 5", value));
    if (last_ar_edge <= last_b_edge) fail("read taken before the response of the write beside it");
    if (last_aw_edge >= last_ar_edge) fail("write not taken first");

    // a new access while one is outstanding waits
    note("access while one is outstanding");
    present = next_step(cycle + 10);
    fork
      begin
        axil_write(ADDR_IRQ_ENABLE, 32'h5, 4'hF, response, outcome, present, 12);
        if (outcome != 3 || response != OKAY) fail("held write did not complete");
        write_done = last_b_edge;
      end
      begin
        read_value(ADDR_IRQ_ENABLE, value, present + 4);
        if (value !== 32'h5) fail($sformatf("read behind a held write returns %h, expected 5", value));
      end
    join
    if (last_ar_edge <= write_done) fail("read taken before the held write's response");
    present = next_step(cycle + 10);
    fork
      begin
        axil_read(ADDR_IRQ_ENABLE, value, response, outcome, present, 12);
        if (outcome != 3 || value !== 32'h5) fail("held read did not complete");
      end
      write_ok(ADDR_IRQ_ENABLE, 32'h7, 4'hF, present + 4);
    join
    if (last_aw_edge <= last_r_edge) fail("write taken before the held read's response");
    drain();
    check_registers("after held accesses");
  endtask

  // Bring the access count to the wanted parity with a last write given by address and data
  task automatic accesses_to_parity(input bit odd, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    if (((access_count + 1) % 2 == 1) != odd) begin
      read_value(ADDR_ID, value);
    end
    write_ok(address, data);
    note($sformatf("%0d accesses before the reset", access_count));
  endtask

  task automatic test_reset_core();
    int slot;
    int start;
    int present;
    logic [1:0] response;
    int outcome;
    logic [31:0] value;
    int length;

    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        pulse_reset(1'b1, 1'b1, 4);
        last_queued_start = 0;
        wait_until(cycle + 4);
      end
      configure(3'b111, 3'b111);
      length = (pass == 0) ? 4 : 12;

      // two frames in flight
      start = next_start();
      slot = take_slot("lost in reset, 1");
      prepare(slot, DATA_RANDOM, RECIPE_L2_EIGHT, 3, 8, 8, 0, 0, 0);
      queue_job(slot, start);
      slot = take_slot("lost in reset, 2");
      prepare(slot, DATA_RANDOM, RECIPE_L1_MIXED, 3, 0, 0, 0, 0, 0);
      queue_job(slot, start + FRAME_SPACING);

      // an odd, then an even, number of accesses, the last enabling the core
      wait_until(start + FRAME_SPACING + 100);
      accesses_to_parity(pass == 0, ADDR_CTRL, 32'h7);

      // rst_n alone while frame 0 is being sent, with a write in flight
      present = next_step(start + OUTPUT_LATENCY + 200);

      // a start on the second edge after rst_n is sampled high; it is rejected because enable is 0
      slot = take_slot("first start after rst_n");
      prepare_raw(slot, DATA_RANDOM, RECIPE_CLEAN);
      queue_job(slot, present + 2 + length + 2, CUT_NONE, 0, 1);
      note($sformatf("rst_n for %0d cycles", length));
      fork
        begin
          axil_write(ADDR_IRQ_ENABLE, 32'h3, 4'hF, response, outcome, present);
          if (outcome != 3) fail("write in flight at rst_n got no response");
        end
        pulse_reset_at(present + 2, 1'b1, 1'b0, length);
        if (pass == 1) begin
          read_value(ADDR_CTRL, value, present + 6);
          if (value !== CTRL_RESET) fail($sformatf("CTRL read across rst_n returns %h", value));
        end
      join
      read_expect(ADDR_CTRL, "CTRL after rst_n");
      drain();
      check_registers("after rst_n");

      // the core runs again from sequence 0
      configure(3'b111, 3'b111);
      send_recipe("after rst_n", DATA_RANDOM, RECIPE_L2_EIGHT, 3, 8, 8, 0, 0, 0);
      drain();
      check_registers("after a frame following rst_n");
    end

    // rst_n alone from each cycle of a write's request and reply, then of a read's
    sweep_core_reset();
  endtask

  // Every cut access gets a response, and a write taken before the reset never lands after it
  task automatic sweep_core_reset();
    logic [31:0] value;
    logic [1:0] response;
    int outcome;
    int present;

    for (int k = 0; k < 24; k++) begin
      configure(3'b110, 3'b000);
      present = next_step(cycle + 6);
      fork
        if (k < 16) begin
          axil_write(ADDR_CTRL, 32'h7, 4'hF, response, outcome, present);
        end else begin
          axil_read(ADDR_FRAMES_DROPPED, value, response, outcome, present);
        end
        pulse_reset_at(present + 1 + k % 16, 1'b1, 1'b0, 4);
      join
      if (outcome != 3) begin
        fail($sformatf("rst_n %0d cycles into an access: no response (outcome %0d)", k % 16 + 1, outcome));
      end
      read_expect(ADDR_CTRL, $sformatf("CTRL after rst_n %0d cycles into an access", k % 16 + 1));
      read_expect(ADDR_ID, "ID after rst_n");
    end
    note("rst_n sweep: every cut access answered");
  endtask

  task automatic test_reset_axil();
    int slot;
    int start;
    int assert_edge;
    logic [1:0] response;
    int outcome;

    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        pulse_reset(1'b1, 1'b1, 4);
        last_queued_start = 0;
        wait_until(cycle + 4);
      end
      configure(3'b111, 3'b001);

      start = next_start();
      slot = take_slot("across axil_rst_n, 1");
      prepare(slot, DATA_RANDOM, RECIPE_L2_EIGHT, 3, 8, 8, 0, 0, 0);
      queue_job(slot, start);
      slot = take_slot("across axil_rst_n, 2");
      prepare(slot, DATA_RANDOM, RECIPE_L3_EIGHT, 3, 8, 4, 4, 0, 0);
      queue_job(slot, start + FRAME_SPACING);

      // an odd count of accesses, the last clearing done before frame 0 sets it again
      wait_until(start + FRAME_SPACING + 100);
      accesses_to_parity(1'b1, ADDR_IRQ_STATUS, 32'h1);

      // a start in the first cycle after the reset, exactly 1,184 cycles after the last one
      assert_edge = start + 2 * FRAME_SPACING - 4;
      slot = take_slot("first start after axil_rst_n");
      prepare(slot, DATA_RANDOM, RECIPE_L1_MIXED, 3, 0, 0, 0, 0, 0);
      queue_job(slot, assert_edge + 4);

      // axil_rst_n alone after frame 0's status beat; pass 1 adds a write whose response is dropped
      note("axil_rst_n for 2 axil_clk cycles");
      fork
        if (pass == 1) begin
          axil_write(ADDR_IRQ_ENABLE, 32'h5, 4'hF, response, outcome, next_step(assert_edge - 30), 40);
          if (outcome != 2) fail($sformatf("outstanding write: outcome %0d, expected a dropped response", outcome));
        end
        pulse_reset_at(assert_edge, 1'b0, 1'b1, 4);
      join

      // an access in the first cycle after
      read_expect(ADDR_IRQ_STATUS, "IRQ_STATUS after axil_rst_n");
      read_expect(ADDR_IRQ_ENABLE, "IRQ_ENABLE after axil_rst_n");
      drain();
      check_registers("after axil_rst_n");
    end

    // axil_rst_n alone from each cycle of a write's request and reply, then of a read's
    sweep_axil_reset();
  endtask

  // A write is either lost or performed; once performed at some offset it must be at every later one
  task automatic sweep_axil_reset();
    int performed [16];
    int switches;
    logic [2:0] old_enable;
    logic [2:0] new_enable;
    logic [31:0] value;
    logic [1:0] response;
    int outcome;
    int present;

    for (int k = 0; k < 24; k++) begin
      present = next_step(cycle + 6);
      old_enable = shadow_irq_enable;
      new_enable = old_enable ^ 3'b101;

      // IRQ_ENABLE is unknown from the cut write until it is read back
      irq_check_hold = 1'b1;
      fork
        if (k < 16) begin
          axil_write(ADDR_IRQ_ENABLE, {29'b0, new_enable}, 4'hF, response, outcome, present);
        end else begin
          axil_read(ADDR_FRAMES_ACCEPTED, value, response, outcome, present);
        end
        pulse_reset_at(present + 1 + k % 16, 1'b0, 1'b1, 4);
      join

      // the first access after the reset gets its own response
      read_value(ADDR_IRQ_ENABLE, value);
      if (k < 16) begin
        if (value[2:0] !== old_enable && value[2:0] !== new_enable) begin
          fail($sformatf("axil_rst_n %0d cycles into a write: IRQ_ENABLE reads %h", k + 1, value));
        end
        performed[k] = int'(value[2:0] === new_enable);
        set_irq_enable(value[2:0]);
        irq_change_edge = cycle;
      end else if (value !== {29'b0, shadow_irq_enable}) begin
        fail($sformatf("axil_rst_n %0d cycles into a read: the next read returns %h", k % 16 + 1, value));
      end
      irq_check_hold = 1'b0;
      read_expect(ADDR_ID, "first read of ID after axil_rst_n");
    end

    switches = 0;
    for (int k = 1; k < 16; k++) begin
      if (performed[k] != performed[k - 1]) switches++;
    end
    if (performed[0] != 0 || performed[15] != 1 || switches != 1) begin
      fail($sformatf("writes cut by axil_rst_n are not lost and then performed: %p", performed));
    end else begin
      note("axil_rst_n sweep: early writes lost, later ones performed");
    end
  endtask

  task automatic test_reset_both();
    int slot;
    int present;
    logic [1:0] response;
    int outcome;
    logic [31:0] value;
    int offset;

    for (int k = 0; k < 24; k++) begin
      // random state
      configure({2'(random_below(4)), 1'b1}, 3'(random_below(8)));
      if (k % 4 == 0) begin
        slot = take_slot("random state");
        prepare_raw(slot, DATA_RANDOM, RECIPE_L2_EIGHT);
        queue_job(slot, next_start());
        wait_until(cycle + 20 + random_below((k % 8 == 0) ? 600 : 2000));
      end
      write_ok(ADDR_IRQ_STATUS, next_random(), 4'(random_below(16)));

      // both resets at the minimum length, from the first edge that samples the access on
      offset = k % 16 + 1;
      present = next_step(cycle + 6);
      if (k < 16) begin
        note($sformatf("both resets %0d cycles into a write", offset));
      end else begin
        note($sformatf("both resets %0d cycles into a read", offset));
      end
      fork
        if (k < 16) begin
          axil_write(ADDR_CTRL, 32'h7, 4'hF, response, outcome, present);
        end else begin
          axil_read(ADDR_FRAMES_ACCEPTED, value, response, outcome, present);
        end
        begin
          pulse_reset_at(present + offset, 1'b1, 1'b1, 4);
          stop_stream();
        end
      join
      last_queued_start = 0;

      // the first start is rejected, the first access sees reset values
      slot = take_slot("first start after both resets");
      prepare_raw(slot, DATA_RANDOM, RECIPE_CLEAN);
      queue_job(slot, present + offset + 4 + 2, CUT_NONE, 0, 1);
      read_expect(ADDR_CTRL, "CTRL after both resets");
      drain();
      check_registers("after both resets");
    end
  endtask

  task automatic test_workload();
    int slots [8];
    int start;
    real spacing;
    real throughput;
    bit same;

    configure(3'b111, 3'b111);
    for (int f = 0; f < 8; f++) begin
      slots[f] = take_slot($sformatf("worst frame %0d", f));
      prepare_heavy(slots[f], RECIPE_WORST);
    end
    note("8 worst correctable frames, one every 1,184 cycles");
    observed_first.delete();
    observed_latency.delete();
    start = next_start();
    for (int f = 0; f < 8; f++) begin
      queue_job(slots[f], start + f * FRAME_SPACING);
    end
    drain();
    check_registers("after the workload");

    if (observed_first.size() != 8) begin
      fail($sformatf("workload: %0d of 8 frames left m_axis", observed_first.size()));
    end else begin
      same = 1'b1;
      foreach (observed_latency[f]) begin
        if (observed_latency[f] != observed_latency[0]) same = 1'b0;
      end
      if (!same) fail("workload: frame latencies differ");
      spacing = real'(observed_first[7] - observed_first[0]) / 7.0;
      throughput = 4096.0 / (spacing * period_ns) * 1000.0;
      $display("FIGURE throughput_mbyte_s %.1f", throughput);
      $display("FIGURE latency_cycles %0d", observed_latency[0]);
    end

    // older frames whose level-2 passes meet the level 1 of a worst frame
    send_back_to_back("split level 2, then worst", 2, RECIPE_SPLIT_LEVEL2, RECIPE_WORST);
    send_back_to_back("split level 2, then worst", 8, RECIPE_SPLIT_LEVEL2, RECIPE_WORST);
    check_registers("after the split pairs");
  endtask

  // Heavy frames one every 1,184 cycles in the order given by +order, where S is
  // the split level-2 frame, T the split level-3 frame and W the worst frame
  task automatic test_stress();
    string order;
    int slots [JOB_SLOTS];
    int recipe;
    int start;

    order = "SWSW";
    void'($value$plusargs("order=%s", order));
    if (order.len() == 0 || order.len() > JOB_SLOTS) begin
      fail($sformatf("stress: order '%s' must hold 1 to %0d frames", order, JOB_SLOTS));
      return;
    end
    configure(3'b111, 3'b111);

    // build and check every frame first
    for (int f = 0; f < order.len(); f++) begin
      case (order[f])
        "S": recipe = RECIPE_SPLIT_LEVEL2;
        "T": recipe = RECIPE_SPLIT_LEVEL3;
        "W": recipe = RECIPE_WORST;
        default: begin
          fail($sformatf("stress: unknown frame kind '%s' in order '%s'", order.substr(f, f), order));
          return;
        end
      endcase
      slots[f] = take_slot($sformatf("frame %0d (%s)", f, order.substr(f, f)));
      prepare_heavy(slots[f], recipe);
    end

    // send them back to back
    note($sformatf("%0d frames in the order %s, one every 1,184 cycles", order.len(), order));
    start = next_start();
    for (int f = 0; f < order.len(); f++) begin
      queue_job(slots[f], start + f * FRAME_SPACING);
    end

    // wait for the last start, so that the drain limit counts from there
    wait_until(start + (order.len() - 1) * FRAME_SPACING + 1);
    drain();
    check_registers("after the stress sequence");
  endtask

  // Run
  function automatic void finish_run();
    $display("%s: %0d frames checked, %0d errors", test_name, frames_checked, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin : watchdog
    wait (cycle >= WATCHDOG_CYCLES);
    fail($sformatf("watchdog: test still running after %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h9E37_79B9 + 32'h1234_5678;
    if (random_state == 0) random_state = 1;
    $display("puttyroot_tb: test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
    load_patterns();

    start_run();
    case (test_name)
      "clean": test_clean();
      "level1": test_level1();
      "level2": test_level2();
      "level3": test_level3();
      "miscorrect": test_miscorrect();
      "uncorrectable": test_uncorrectable();
      "framing": test_framing();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_axil": test_reset_axil();
      "reset_both": test_reset_both();
      "workload": test_workload();
      "stress": test_stress();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
