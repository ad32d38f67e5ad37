// Outer RS errors-and-erasures decoder

module rs_decoder
  import puttyroot_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [1:0] level,
  input  logic       column_valid,
  input  logic [9:0] column_a,
  input  logic [9:0] column_b,
  input  logic       column_erased,
  output logic       busy,
  output logic       idle,
  output logic       fix_valid,
  output logic [5:0] fix_row,
  output logic [9:0] fix_a,
  output logic [9:0] fix_b,
  output logic       done,
  output logic       fail
);

  // constant tables
  // Row r is decoded with locator alpha^-r and found at y = alpha^r, so the
  // search starts at y = 1 with no scaling of its coefficients.
  function automatic logic [99:0] power_table(input int scale, input int offset);
    logic [99:0] table_bits;
    table_bits = '0;
    for (int k = 0; k < 10; k++) begin
      table_bits[10*k +: 10] = gf_alpha_pow(scale * (k + offset));
    end
    return table_bits;
  endfunction

  function automatic logic [799:0] position_table();
    logic [799:0] table_bits;
    table_bits = '0;
    for (int e = 0; e < 10; e++) begin
      for (int p = 0; p < 8; p++) begin
        table_bits[10*(8*e + p) +: 10] = gf_alpha_pow(e * p);
      end
    end
    return table_bits;
  endfunction

  function automatic logic [99:0] frobenius_table();
    logic [99:0] table_bits;
    table_bits = '0;
    for (int i = 0; i < 10; i++) begin
      table_bits[10*i +: 10] = gf_alpha_pow(32 * i);
    end
    return table_bits;
  endfunction

  // The elements of GF(32) are alpha^(33k), and their low six bits tell them
  // apart, so those bits index the table of their inverses.
  function automatic logic [639:0] subfield_inverse_table();
    logic [639:0] table_bits;
    logic [5:0] index;
    table_bits = '0;
    for (int k = 0; k < 31; k++) begin
      index = 6'(gf_alpha_pow(33 * k));
      table_bits[10*index +: 10] = gf_alpha_pow(-33 * k);
    end
    return table_bits;
  endfunction

  localparam logic [99:0] HORNER_STEP = power_table(1, 1);
  localparam logic [99:0] SYMBOL_SCALE = power_table(-63, 1);
  localparam logic [99:0] LOCATOR_STEP_WIDE = power_table(8, 0);
  localparam logic [99:0] EVALUATOR_STEP_WIDE = power_table(8, 1);
  localparam logic [99:0] LOCATOR_STEP_NARROW = power_table(16, 0);
  localparam logic [99:0] EVALUATOR_STEP_NARROW = power_table(16, 1);
  localparam logic [799:0] POSITION = position_table();
  localparam logic [99:0] FROBENIUS_COLUMNS = frobenius_table();
  localparam logic [639:0] SUBFIELD_INVERSE = subfield_inverse_table();
  localparam logic [9:0] ROW_STEP = gf_alpha_pow(-1);

  function automatic logic [9:0] table_entry(input logic [99:0] table_bits, input int k);
    return table_bits[10*k +: 10];
  endfunction

  function automatic logic [9:0] position_power(input int e, input int p);
    return POSITION[10*(8*e + p) +: 10];
  endfunction

  // x^32, linear over GF(2)
  function automatic logic [9:0] gf_power32(input logic [9:0] value);
    logic [9:0] result;
    result = '0;
    for (int i = 0; i < 10; i++) begin
      if (value[i]) begin
        result = result ^ FROBENIUS_COLUMNS[10*i +: 10];
      end
    end
    return result;
  endfunction

  function automatic logic [9:0] subfield_inverse(input logic [5:0] index);
    return SUBFIELD_INVERSE[10*index +: 10];
  endfunction

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_COLLECT,
    STATE_SOLVE,
    STATE_SEARCH,
    STATE_DRAIN,
    STATE_DONE
  } state_t;

  state_t state;
  logic       narrow;
  logic       failed;
  logic [3:0] parity_symbols;

  // column intake
  logic [5:0] row_count;
  logic [9:0] row_locator;
  logic [3:0] erasure_count;
  logic [9:0] erasure_locator [8];

  // solver sequencing
  logic [3:0] step;
  logic       phase;
  logic [3:0] forney_step;

  // per-column solver and search registers
  // Gamma and the discrepancy are kept in three equal copies, each loading
  // three of the nine multipliers of the step, because one register bit
  // would drive 90 gates.
  // Omega holds the discrepancy polynomial Lambda T mod x^2t while solving,
  // and is the errata evaluator after the last step. Shadow holds B(x) T(x).
  // At level 2 a step takes two phases. The multipliers always read the
  // lower half of each array, and every phase moves the upper half down and
  // writes its results to the upper half, so no operand is selected by phase.
  // The carries hold the one old term that the second phase needs from the
  // first, and are zero in the first.
  // At level 3 the search evaluates 16 rows a cycle: terms 0 to 3 and the
  // extra term hold the block's first eight rows, and the upper terms hold
  // the same polynomials eight rows on.
  logic [9:0] lambda [2][9];
  logic [9:0] lambda_extra [2];
  logic [9:0] correction [2][10];
  logic [9:0] omega [2][8];
  logic [9:0] shadow [2][8];
  logic [9:0] gamma [2][3];
  logic [9:0] discrepancy [2][3];
  logic [9:0] shadow_carry [2];
  logic [9:0] correction_carry [2];
  logic [3:0] length [2];

  // search
  // The roots of a block are found in one cycle and picked from its flags
  // in the next ones, from copies of the terms that the divisions need.
  logic [3:0]  block;
  logic        flags_valid;
  logic [2:0]  flag_block;
  logic [15:0] flag_root [2];
  logic [9:0]  value_omega [2][8];
  logic [9:0]  value_odd [2][4];
  logic [15:0] taken;
  logic [3:0]  root_count [2];
  logic [3:0]  listed_count;

  // division pipeline
  logic       pick_valid;
  logic [5:0] pick_row;
  logic       pick_root [2];
  logic [9:0] pick_numerator [2];
  logic [9:0] pick_derivative [2];
  logic [9:0] pick_conjugate [2];
  logic       scale_valid;
  logic [5:0] scale_row;
  logic       scale_root [2];
  logic [9:0] scale_numerator [2];
  logic [9:0] scale_inverse [2];

  logic begin_decode;
  logic take_row;
  logic last_row;
  logic [3:0] erasure_next_count;

  assign begin_decode = start && state == STATE_IDLE;
  assign take_row = column_valid && state == STATE_COLLECT;
  assign last_row = take_row && row_count == 6'd63;

  always_comb begin
    erasure_next_count = erasure_count;
    if (take_row && column_erased && erasure_count != 4'd15) begin
      erasure_next_count = erasure_count + 4'd1;
    end
  end

  // solver control
  logic       erasure_step;
  logic       erasure_follows;
  logic       step_last_phase;
  logic       solve_end;

  assign erasure_follows = step + 4'd1 < erasure_count;
  assign step_last_phase = narrow || phase;
  assign solve_end = state == STATE_SOLVE && step_last_phase && step == parity_symbols - 4'd1;

  // search control
  logic        capture;
  logic        block_finish;
  logic        search_end;
  logic [3:0]  block_total;
  logic [15:0] slot_valid;
  logic        more;

  assign block_total = narrow ? 4'd4 : 4'd8;
  assign slot_valid = narrow ? 16'hffff : 16'h00ff;
  assign block_finish = state == STATE_SEARCH && flags_valid && !more;
  assign capture = state == STATE_SEARCH && (!flags_valid || !more) && block != block_total;
  assign search_end = block_finish && block == block_total;

  // per-column datapath signals
  logic [9:0] column_symbol [2];
  logic [9:0] horner [2][8];
  logic       update [2];
  logic [9:0] next_discrepancy [2];
  logic [9:0] operand_a [2][9];
  logic [9:0] operand_b [2][9];
  logic [9:0] element [2][9];
  logic [9:0] partner [2][9];
  logic [9:0] psi_low [2][8];
  logic [9:0] psi_high [2][8];
  logic [9:0] odd_low [2][8];
  logic [9:0] odd_high [2][8];
  logic [9:0] numerator_low [2][8];
  logic [9:0] numerator_high [2][8];
  logic [9:0] slot_numerator [2][16];
  logic [9:0] slot_derivative [2][16];
  logic [15:0] slot_root [2];

  assign column_symbol[0] = column_a;
  assign column_symbol[1] = column_b;

  always_comb begin
    for (int column = 0; column < 2; column++) begin
      // syndromes by Horner's rule, each symbol scaled to its row locator
      for (int m = 0; m < 8; m++) begin
        horner[column][m] = gf_mul(omega[column][m], table_entry(HORNER_STEP, m))
                            ^ gf_mul(column_symbol[column], table_entry(SYMBOL_SCALE, m));
      end

      // The discrepancy registers hold the erasure locator in erasure steps.
      update[column] = !erasure_step && discrepancy[column][0] != '0 && {length[column], 1'b0} <= {1'b0, forney_step};

      // Elements 0 to 3 take Omega and 4 to 8 take Lambda. The first phase
      // covers Omega 0..3 and Lambda 0..4, the second Omega 4..7 and Lambda
      // 5..9, where Lambda 9 is dropped.
      for (int i = 0; i < 4; i++) begin
        operand_a[column][i] = omega[column][i];
        operand_b[column][i] = i == 0 ? shadow_carry[column] : shadow[column][i - 1];
      end
      for (int j = 0; j < 5; j++) begin
        operand_a[column][4 + j] = lambda[column][j];
        operand_b[column][4 + j] = j == 0 ? correction_carry[column] : correction[column][j - 1];
      end

      // new value = gamma a + delta b, and the new B or shadow term
      for (int e = 0; e < 9; e++) begin
        element[column][e] = gf_mul(gamma[column][e / 3], operand_a[column][e]) ^ gf_mul(discrepancy[column][e / 3], operand_b[column][e]);
        if (erasure_step) begin
          partner[column][e] = element[column][e];
        end else if (update[column]) begin
          partner[column][e] = operand_a[column][e];
        end else begin
          partner[column][e] = operand_b[column][e];
        end
      end

      // The next discrepancy is the next coefficient of Omega, taken as it is
      // written so that the step never waits on a selection.
      next_discrepancy[column] = '0;
      for (int k = 0; k < 4; k++) begin
        if (step + 4'd1 == 4'(k)) begin
          next_discrepancy[column] = narrow ? element[column][k] : omega[column][k + 4];
        end
        if (step + 4'd1 == 4'(k + 4)) begin
          next_discrepancy[column] = element[column][k];
        end
      end
      if (erasure_follows) begin
        next_discrepancy[column] = erasure_locator[1];
      end

      // evaluate eight positions of the block
      for (int p = 0; p < 8; p++) begin
        psi_low[column][p] = gf_mul(lambda_extra[column], position_power(4, p));
        odd_low[column][p] = '0;
        numerator_low[column][p] = '0;
        for (int k = 0; k < 4; k++) begin
          psi_low[column][p] = psi_low[column][p] ^ gf_mul(lambda[column][k], position_power(k, p));
          numerator_low[column][p] = numerator_low[column][p] ^ gf_mul(value_omega[column][k], position_power(k + 1, p));
        end
        odd_low[column][p] = gf_mul(value_odd[column][0], position_power(1, p)) ^ gf_mul(value_odd[column][1], position_power(3, p));
        psi_high[column][p] = '0;
        numerator_high[column][p] = '0;
        for (int k = 4; k < 9; k++) begin
          psi_high[column][p] = psi_high[column][p] ^ gf_mul(lambda[column][k], position_power(k, p));
        end
        for (int k = 4; k < 8; k++) begin
          numerator_high[column][p] = numerator_high[column][p] ^ gf_mul(value_omega[column][k], position_power(k + 1, p));
        end
        odd_high[column][p] = gf_mul(value_odd[column][2], position_power(5, p)) ^ gf_mul(value_odd[column][3], position_power(7, p));
      end

      // The upper slots of a level-3 block carry a common factor y^4 in the
      // numerator and the derivative, which cancels in their quotient.
      for (int p = 0; p < 8; p++) begin
        if (narrow) begin
          slot_root[column][p] = psi_low[column][p] == '0;
          slot_root[column][p + 8] = psi_high[column][p] == '0;
          slot_numerator[column][p] = numerator_low[column][p];
          slot_derivative[column][p] = odd_low[column][p];
        end else begin
          slot_root[column][p] = (psi_low[column][p] ^ psi_high[column][p]) == '0;
          slot_root[column][p + 8] = 1'b0;
          slot_numerator[column][p] = numerator_low[column][p] ^ numerator_high[column][p];
          slot_derivative[column][p] = odd_low[column][p] ^ odd_high[column][p];
        end
        slot_numerator[column][p + 8] = numerator_high[column][p];
        slot_derivative[column][p + 8] = odd_high[column][p];
      end
    end
  end

  // pick the listed rows of a block in increasing order
  logic [15:0] listed;
  logic [15:0] remaining;
  logic [15:0] first;
  logic        overflow;
  logic [4:0]  block_listed;
  logic [4:0]  block_roots [2];

  always_comb begin
    listed = flag_root[0] | flag_root[1];
    remaining = flags_valid ? listed & ~taken : 16'd0;
    first = '0;
    for (int s = 15; s >= 0; s--) begin
      if (remaining[s]) begin
        first = 16'd1 << s;
      end
    end
    more = (remaining & ~first) != 16'd0;
    block_listed = '0;
    block_roots[0] = '0;
    block_roots[1] = '0;
    for (int s = 0; s < 16; s++) begin
      block_listed = block_listed + 5'(listed[s]);
      block_roots[0] = block_roots[0] + 5'(flag_root[0][s]);
      block_roots[1] = block_roots[1] + 5'(flag_root[1][s]);
    end
  end

  // A decode that lists more than 2t rows fails, so the search stops there
  // and the fix queue never holds more than 2t entries.
  assign overflow = state == STATE_SEARCH && flags_valid && {1'b0, listed_count} + block_listed > {1'b0, parity_symbols};

  logic [5:0] first_row;
  logic       first_root [2];
  logic [9:0] first_numerator [2];
  logic [9:0] first_derivative [2];

  always_comb begin
    first_row = '0;
    for (int column = 0; column < 2; column++) begin
      first_root[column] = 1'b0;
      first_numerator[column] = '0;
      first_derivative[column] = '0;
    end
    for (int s = 0; s < 16; s++) begin
      if (first[s]) begin
        first_row = narrow ? {flag_block[1:0], 4'(s)} : {flag_block, 3'(s)};
        for (int column = 0; column < 2; column++) begin
          first_root[column] = flag_root[column][s];
          first_numerator[column] = slot_numerator[column][s];
          first_derivative[column] = slot_derivative[column][s];
        end
      end
    end
  end

  // decode result of each column
  logic [3:0] forney_symbols;
  logic       column_ok [2];
  logic       decode_ok;

  assign forney_symbols = parity_symbols - erasure_count;

  always_comb begin
    for (int column = 0; column < 2; column++) begin
      column_ok[column] = {length[column], 1'b0} <= {1'b0, forney_symbols}
                          && root_count[column] == length[column] + erasure_count;
    end
  end

  assign decode_ok = column_ok[0] && column_ok[1];

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      failed <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_COLLECT;
            failed <= 1'b0;
          end
        end
        STATE_COLLECT: begin
          if (last_row) begin
            if (erasure_next_count > parity_symbols) begin
              state <= STATE_DONE;
              failed <= 1'b1;
            end else begin
              state <= STATE_SOLVE;
            end
          end
        end
        STATE_SOLVE: begin
          if (solve_end) begin
            state <= STATE_SEARCH;
          end
        end
        STATE_SEARCH: begin
          if (overflow) begin
            state <= STATE_DRAIN;
            failed <= 1'b1;
          end else if (search_end) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (!pick_valid) begin
            state <= STATE_DONE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // column intake
  always_ff @(posedge clk) begin
    if (begin_decode) begin
      erasure_step <= 1'b0;
    end else if (last_row) begin
      erasure_step <= erasure_next_count != 4'd0;
    end else if (state == STATE_SOLVE && step_last_phase) begin
      erasure_step <= erasure_follows;
    end

    if (begin_decode) begin
      narrow <= level == 2'd3;
      parity_symbols <= level == 2'd3 ? 4'd4 : 4'd8;
      row_count <= '0;
      row_locator <= 10'd1;
      erasure_count <= '0;
    end else if (take_row) begin
      row_count <= row_count + 6'd1;
      row_locator <= gf_mul(row_locator, ROW_STEP);
      erasure_count <= erasure_next_count;
    end

    // keep the first eight erased locators, since more fail the decode
    if (take_row && column_erased && erasure_count < 4'd8) begin
      erasure_locator[0] <= row_locator;
      for (int k = 1; k < 8; k++) begin
        erasure_locator[k] <= erasure_locator[k-1];
      end
    end else if (state == STATE_SOLVE && step_last_phase && erasure_step) begin
      for (int k = 0; k < 7; k++) begin
        erasure_locator[k] <= erasure_locator[k+1];
      end
    end
  end

  // solver and search sequencing
  always_ff @(posedge clk) begin
    if (begin_decode) begin
      step <= '0;
      phase <= 1'b0;
      forney_step <= '0;
      block <= '0;
      flags_valid <= 1'b0;
      flag_block <= '0;
      taken <= '0;
      listed_count <= '0;
    end else begin
      if (state == STATE_SOLVE) begin
        if (step_last_phase) begin
          step <= step + 4'd1;
          phase <= 1'b0;
          if (!erasure_step) begin
            forney_step <= forney_step + 4'd1;
          end
        end else begin
          phase <= 1'b1;
        end
      end
      if (capture) begin
        block <= block + 4'd1;
        flag_block <= block[2:0];
        flags_valid <= 1'b1;
      end
      if (block_finish) begin
        taken <= '0;
        listed_count <= listed_count + block_listed[3:0];
      end else if (state == STATE_SEARCH) begin
        taken <= taken | first;
      end
    end
  end

  // Erasure steps multiply Lambda and Omega by (1 + X x) and copy them to B
  // and the shadow. The Berlekamp-Massey steps then start from Lambda = B =
  // Gamma and use the length rule on the Forney steps alone, which equals the
  // algorithm run on the Forney syndromes.
  always_ff @(posedge clk) begin
    for (int column = 0; column < 2; column++) begin
      if (begin_decode) begin
        for (int k = 0; k < 9; k++) begin
          lambda[column][k] <= k == 0 ? 10'd1 : 10'd0;
        end
        for (int k = 0; k < 10; k++) begin
          correction[column][k] <= k == 0 ? 10'd1 : 10'd0;
        end
        for (int k = 0; k < 8; k++) begin
          omega[column][k] <= '0;
          shadow[column][k] <= '0;
        end
        shadow_carry[column] <= '0;
        correction_carry[column] <= '0;
        lambda_extra[column] <= '0;
        for (int copy = 0; copy < 3; copy++) begin
          gamma[column][copy] <= 10'd1;
        end
        length[column] <= '0;
        root_count[column] <= '0;
      end else begin
        case (state)
          STATE_COLLECT: begin
            if (take_row) begin
              for (int m = 0; m < 8; m++) begin
                omega[column][m] <= horner[column][m];
              end
              for (int copy = 0; copy < 3; copy++) begin
                if (column_erased) begin
                  discrepancy[column][copy] <= row_locator;
                end else if (erasure_count != 4'd0) begin
                  discrepancy[column][copy] <= erasure_locator[0];
                end else begin
                  discrepancy[column][copy] <= horner[column][0];
                end
              end
              for (int m = 0; m < 8; m++) begin
                shadow[column][m] <= horner[column][m];
              end
            end
          end
          STATE_SOLVE: begin
            if (narrow) begin
              for (int i = 0; i < 4; i++) begin
                omega[column][i] <= element[column][i];
                shadow[column][i] <= partner[column][i];
              end
              for (int j = 0; j < 5; j++) begin
                lambda[column][j] <= element[column][4 + j];
                correction[column][j] <= partner[column][4 + j];
              end

              // load the upper terms with the same polynomials eight rows on
              if (solve_end) begin
                lambda_extra[column] <= element[column][8];
                for (int j = 0; j < 5; j++) begin
                  lambda[column][4 + j] <= gf_mul(element[column][4 + j], table_entry(LOCATOR_STEP_WIDE, j));
                end
                for (int i = 0; i < 4; i++) begin
                  omega[column][4 + i] <= gf_mul(element[column][i], table_entry(EVALUATOR_STEP_WIDE, i));
                end
              end
            end else begin
              // move the upper halves down and write the results above them
              for (int i = 0; i < 4; i++) begin
                omega[column][i] <= omega[column][i + 4];
                omega[column][i + 4] <= element[column][i];
                shadow[column][i] <= shadow[column][i + 4];
                shadow[column][i + 4] <= partner[column][i];
              end
              for (int j = 0; j < 4; j++) begin
                lambda[column][j] <= lambda[column][j + 5];
                lambda[column][j + 5] <= element[column][4 + j];
              end
              // The extra term is the fifth upper term of Lambda here, and
              // the dropped Lambda 9 of the second phase is not kept.
              lambda[column][4] <= lambda_extra[column];
              lambda_extra[column] <= phase ? 10'd0 : element[column][8];
              for (int j = 0; j < 5; j++) begin
                correction[column][j] <= correction[column][j + 5];
                correction[column][j + 5] <= partner[column][4 + j];
              end
              shadow_carry[column] <= phase ? 10'd0 : shadow[column][3];
              correction_carry[column] <= phase ? 10'd0 : correction[column][4];
            end

            // close the step
            if (step_last_phase) begin
              for (int copy = 0; copy < 3; copy++) begin
                discrepancy[column][copy] <= next_discrepancy[column];
              end
            end
            if (step_last_phase && update[column]) begin
              for (int copy = 0; copy < 3; copy++) begin
                gamma[column][copy] <= discrepancy[column][copy];
              end
              length[column] <= forney_step + 4'd1 - length[column];
            end
          end
          STATE_SEARCH: begin
            // take the block's roots and step every term to the next block
            if (capture) begin
              flag_root[column] <= slot_root[column] & slot_valid;
              value_omega[column] <= omega[column];
              value_odd[column][0] <= lambda[column][1];
              value_odd[column][1] <= lambda[column][3];
              value_odd[column][2] <= lambda[column][5];
              value_odd[column][3] <= lambda[column][7];
              for (int k = 0; k < 9; k++) begin
                if (narrow) begin
                  lambda[column][k] <= gf_mul(lambda[column][k], table_entry(LOCATOR_STEP_NARROW, k < 4 ? k : k - 4));
                end else begin
                  lambda[column][k] <= gf_mul(lambda[column][k], table_entry(LOCATOR_STEP_WIDE, k));
                end
              end
              lambda_extra[column] <= gf_mul(lambda_extra[column], table_entry(LOCATOR_STEP_NARROW, 4));
              for (int k = 0; k < 8; k++) begin
                if (narrow) begin
                  omega[column][k] <= gf_mul(omega[column][k], table_entry(EVALUATOR_STEP_NARROW, k < 4 ? k : k - 4));
                end else begin
                  omega[column][k] <= gf_mul(omega[column][k], table_entry(EVALUATOR_STEP_WIDE, k));
                end
              end
            end
            if (block_finish) begin
              if ({1'b0, root_count[column]} + block_roots[column] > 5'd9) begin
                root_count[column] <= 4'd15;
              end else begin
                root_count[column] <= root_count[column] + block_roots[column][3:0];
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Forney division as numerator * d^32 / d^33, where d^33 lies in GF(32).
  // The numerator is y Omega(y) and d is y Psi'(y), the odd part of Psi.
  always_ff @(posedge clk) begin
    if (!rst_n || begin_decode) begin
      pick_valid <= 1'b0;
      scale_valid <= 1'b0;
    end else begin
      pick_valid <= state == STATE_SEARCH && !overflow && remaining != 16'd0;
      scale_valid <= pick_valid;
    end
    pick_row <= first_row;
    scale_row <= pick_row;
    for (int column = 0; column < 2; column++) begin
      pick_root[column] <= first_root[column];
      pick_numerator[column] <= first_numerator[column];
      pick_derivative[column] <= first_derivative[column];
      pick_conjugate[column] <= gf_power32(first_derivative[column]);
      scale_root[column] <= pick_root[column];
      scale_numerator[column] <= gf_mul(pick_numerator[column], pick_conjugate[column]);
      scale_inverse[column] <= subfield_inverse(6'(gf_mul(pick_derivative[column], pick_conjugate[column])));
    end
  end

  // The last product goes straight to the sequencer's fix queue.
  logic [9:0] fix_value [2];

  always_comb begin
    for (int column = 0; column < 2; column++) begin
      fix_value[column] = scale_root[column] ? gf_mul(scale_numerator[column], scale_inverse[column]) : 10'd0;
    end
  end

  assign busy = state != STATE_IDLE;
  assign idle = state == STATE_IDLE || state == STATE_COLLECT;
  assign fix_valid = scale_valid;
  assign fix_row = scale_row;
  assign fix_a = fix_value[0];
  assign fix_b = fix_value[1];
  assign done = state == STATE_DONE;
  assign fail = done && (failed || !decode_ok);

endmodule
