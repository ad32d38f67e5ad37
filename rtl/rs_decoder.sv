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
  function automatic logic [89:0] power_table(input int sign, input int offset);
    logic [89:0] table_bits;
    table_bits = '0;
    for (int k = 0; k < 9; k++) begin
      table_bits[10*k +: 10] = gf_alpha_pow(sign * (k + offset));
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

  localparam logic [89:0] SYNDROME_STEP = power_table(1, 1);
  localparam logic [89:0] LOCATOR_STEP = power_table(-1, 0);
  localparam logic [89:0] EVALUATOR_STEP = power_table(-1, 1);
  localparam logic [99:0] FROBENIUS_COLUMNS = frobenius_table();
  localparam logic [639:0] SUBFIELD_INVERSE = subfield_inverse_table();
  localparam logic [9:0] FIRST_ROW_LOCATOR = gf_alpha_pow(63);
  localparam logic [9:0] ROW_STEP = gf_alpha_pow(-1);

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
    STATE_OMEGA,
    STATE_SEARCH,
    STATE_EMIT,
    STATE_DONE,
    STATE_CLEAR
  } state_t;

  state_t state;
  logic       searching;
  logic       failed;
  logic [3:0] parity_symbols;

  // column intake
  logic       row_valid;
  logic [9:0] row_value [2];
  logic       row_erased;
  logic [5:0] row_count;
  logic [9:0] row_locator;
  logic [3:0] erasure_count;
  logic [9:0] erasure_locator [8];

  // solver and search sequencing
  logic [3:0] step;
  logic [3:0] coefficient;
  logic [2:0] omega_index;
  logic [3:0] syndrome_index;
  logic [6:0] position;

  // per-column datapath
  // Correction holds B(x) while solving and Omega(x) after it.
  logic [9:0] syndrome [2][8];
  logic [9:0] lambda [2][9];
  logic [9:0] correction [2][8];
  logic [9:0] delta [2];
  logic [9:0] gamma [2];
  logic [9:0] accumulator [2];
  logic [9:0] carry [2];
  logic [9:0] carry_previous [2];
  logic [9:0] last_lambda [2];
  logic [9:0] lambda_previous [2];
  logic       update_step [2];
  logic       erasure_pass;
  logic [3:0] length [2];
  logic [3:0] root_count [2];

  // search and division pipeline
  logic       search_valid;
  logic [5:0] search_row;
  logic       search_root [2];
  logic       divide_valid;
  logic [5:0] divide_row;
  logic       divide_root [2];
  logic [9:0] divide_inverse [2];
  logic [9:0] divide_product [2];

  // fixes, newest on top
  logic [5:0] stack_row [8];
  logic [9:0] stack_a [8];
  logic [9:0] stack_b [8];
  logic [3:0] stack_count;

  // Clear the datapath in the done cycle and once after reset. Start is taken
  // only while idle and then loads just the state and the level.
  logic       clearing;
  logic       begin_decode;

  assign clearing = state == STATE_DONE || state == STATE_CLEAR;
  assign begin_decode = start && state == STATE_IDLE;

  // intake control
  logic       take_row;
  logic       last_row;
  logic [3:0] erasure_next_count;

  assign take_row = row_valid && state == STATE_COLLECT;
  assign last_row = take_row && row_count == 6'd63;

  always_comb begin
    erasure_next_count = erasure_count;
    if (take_row && row_erased && erasure_count != 4'd15) begin
      erasure_next_count = erasure_count + 4'd1;
    end
  end

  // solver control
  logic       solve_write;
  logic       correction_write;
  logic       step_end;
  logic       erasure_step;
  logic       accumulate_restart;
  logic       omega_write;
  logic       search_sample;
  logic       search_end;
  logic       push;
  logic       decode_ok;
  logic [9:0] erasure_next;
  logic [4:0] update_bound;

  assign solve_write = state == STATE_SOLVE && coefficient <= step;
  assign correction_write = state == STATE_SOLVE && coefficient != 4'd0 && step != parity_symbols;
  assign step_end = state == STATE_SOLVE && coefficient == step + 4'd1;
  assign erasure_step = step <= erasure_count;
  assign accumulate_restart = state == STATE_OMEGA ? coefficient == 4'd0 : coefficient == 4'd1;
  assign omega_write = state == STATE_OMEGA && coefficient == {1'b0, omega_index};
  assign search_sample = state == STATE_SEARCH && position < 7'd64;
  assign search_end = state == STATE_SEARCH && position == 7'd66;
  assign push = state == STATE_SEARCH && divide_valid && (divide_root[0] || divide_root[1]);
  assign erasure_next = erasure_locator[step[2:0]];
  assign update_bound = {1'b0, step} + {1'b0, erasure_count} - 5'd1;

  // per-column datapath signals
  logic [9:0] lambda_read [2];
  logic [9:0] correction_read [2];
  logic [9:0] correction_value [2];
  logic [9:0] syndrome_read [2];
  logic [9:0] first_a [2];
  logic [9:0] first_b [2];
  logic [9:0] second_a [2];
  logic [9:0] second_b [2];
  logic [9:0] third_a [2];
  logic [9:0] third_b [2];
  logic [9:0] first_product [2];
  logic [9:0] second_product [2];
  logic [9:0] third_product [2];
  logic [9:0] new_lambda [2];
  logic [9:0] accumulated [2];
  logic       update [2];
  logic [9:0] locator_value [2];
  logic [9:0] derivative_value [2];
  logic [9:0] evaluator_value [2];
  logic [9:0] fix_value [2];
  logic       column_ok [2];

  always_comb begin
    for (int column = 0; column < 2; column++) begin
      // read the coefficient and the syndrome for this cycle
      lambda_read[column] = '0;
      correction_read[column] = '0;
      for (int k = 0; k < 9; k++) begin
        if (coefficient == 4'(k)) begin
          lambda_read[column] = lambda[column][k];
        end
      end
      for (int k = 0; k < 8; k++) begin
        if (coefficient == 4'(k)) begin
          correction_read[column] = correction[column][k];
        end
      end
      if (erasure_pass) begin
        correction_value[column] = last_lambda[column];
      end else if (update_step[column]) begin
        correction_value[column] = lambda_previous[column];
      end else begin
        correction_value[column] = carry_previous[column];
      end
      syndrome_read[column] = '0;
      for (int j = 0; j < 8; j++) begin
        if (syndrome_index == 4'(j)) begin
          syndrome_read[column] = syndrome[column][j];
        end
      end

      // choose multiplier operands
      first_a[column] = gamma[column];
      second_a[column] = delta[column];
      second_b[column] = carry[column];
      if (searching) begin
        first_b[column] = carry[column];
        third_a[column] = divide_product[column];
        third_b[column] = divide_inverse[column];
      end else begin
        first_b[column] = lambda_read[column];
        third_a[column] = state == STATE_OMEGA ? lambda_read[column] : last_lambda[column];
        third_b[column] = syndrome_read[column];
      end

      first_product[column] = gf_mul(first_a[column], first_b[column]);
      second_product[column] = gf_mul(second_a[column], second_b[column]);
      third_product[column] = gf_mul(third_a[column], third_b[column]);

      // solver step
      new_lambda[column] = first_product[column] ^ second_product[column];
      if (accumulate_restart) begin
        accumulated[column] = third_product[column];
      end else begin
        accumulated[column] = accumulator[column] ^ third_product[column];
      end
      update[column] = !erasure_step && delta[column] != '0 && {length[column], 1'b0} <= update_bound;

      // evaluate at the search position
      locator_value[column] = '0;
      for (int k = 0; k < 9; k++) begin
        locator_value[column] = locator_value[column] ^ lambda[column][k];
      end
      derivative_value[column] = lambda[column][1] ^ lambda[column][3] ^ lambda[column][5] ^ lambda[column][7];
      evaluator_value[column] = '0;
      for (int k = 0; k < 8; k++) begin
        evaluator_value[column] = evaluator_value[column] ^ correction[column][k];
      end

      fix_value[column] = divide_root[column] ? third_product[column] : '0;
      column_ok[column] = {length[column], 1'b0} <= {1'b0, parity_symbols} + {1'b0, erasure_count}
                          && root_count[column] == length[column];
    end
  end

  assign decode_ok = column_ok[0] && column_ok[1];

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_CLEAR;
      searching <= 1'b0;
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
          if (step_end && step == parity_symbols) begin
            state <= STATE_OMEGA;
          end
        end
        STATE_OMEGA: begin
          if (omega_write && {1'b0, omega_index} == parity_symbols - 4'd1) begin
            state <= STATE_SEARCH;
            searching <= 1'b1;
          end
        end
        STATE_SEARCH: begin
          if (search_end) begin
            searching <= 1'b0;
            if (!decode_ok) begin
              state <= STATE_DONE;
              failed <= 1'b1;
            end else if (stack_count == 4'd0) begin
              state <= STATE_DONE;
            end else begin
              state <= STATE_EMIT;
            end
          end
        end
        STATE_EMIT: begin
          if (stack_count == 4'd1) begin
            state <= STATE_DONE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // register the column stream, which comes from the syndrome RAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= column_valid;
    end
    if (column_valid) begin
      row_value[0] <= column_a;
      row_value[1] <= column_b;
      row_erased <= column_erased;
    end
  end

  // column intake
  always_ff @(posedge clk) begin
    if (begin_decode) begin
      parity_symbols <= level == 2'd3 ? 4'd4 : 4'd8;
    end
    if (clearing) begin
      row_count <= '0;
      row_locator <= FIRST_ROW_LOCATOR;
      erasure_count <= '0;
    end else if (take_row) begin
      row_count <= row_count + 6'd1;
      row_locator <= gf_mul(row_locator, ROW_STEP);
      erasure_count <= erasure_next_count;
    end

    // keep the first eight erased locators, since more fail the decode
    if (take_row && row_erased && erasure_count < 4'd8) begin
      erasure_locator[0] <= row_locator;
      for (int k = 1; k < 8; k++) begin
        erasure_locator[k] <= erasure_locator[k-1];
      end
    end

    // syndromes by Horner's rule, row 0 first
    for (int column = 0; column < 2; column++) begin
      for (int j = 0; j < 8; j++) begin
        if (clearing) begin
          syndrome[column][j] <= '0;
        end else if (take_row) begin
          syndrome[column][j] <= gf_mul(syndrome[column][j], SYNDROME_STEP[10*j +: 10]) ^ row_value[column];
        end
      end
    end
  end

  // sequencing counters
  always_ff @(posedge clk) begin
    if (clearing) begin
      step <= '0;
      coefficient <= '0;
      omega_index <= '0;
      syndrome_index <= 4'd1;
      position <= '0;
    end else begin
      case (state)
        STATE_SOLVE: begin
          // the syndrome index runs from step + 1 down while the step goes on
          if (coefficient == 4'd0) begin
            erasure_pass <= erasure_step;
          end
          if (step_end) begin
            step <= step + 4'd1;
            coefficient <= '0;
            syndrome_index <= step == parity_symbols ? 4'd0 : step + 4'd2;
          end else begin
            coefficient <= coefficient + 4'd1;
            syndrome_index <= syndrome_index - 4'd1;
          end
        end
        STATE_OMEGA: begin
          if (omega_write) begin
            omega_index <= omega_index + 3'd1;
            coefficient <= '0;
            syndrome_index <= {1'b0, omega_index} + 4'd1;
          end else begin
            coefficient <= coefficient + 4'd1;
            syndrome_index <= syndrome_index - 4'd1;
          end
        end
        STATE_SEARCH: begin
          position <= position + 7'd1;
        end
        default: begin
        end
      endcase
    end
  end

  // Erasure steps multiply Lambda by (1 + X x) and copy it to B. The
  // Berlekamp-Massey steps then start from Lambda = B = Gamma and L = f and
  // use the length rule shifted by f. This is the usual errors-and-erasures
  // form, equal step for step to the algorithm run on the Forney syndromes.
  always_ff @(posedge clk) begin
    for (int column = 0; column < 2; column++) begin
      if (clearing) begin
        for (int k = 0; k < 9; k++) begin
          lambda[column][k] <= k == 0 ? 10'd1 : 10'd0;
        end
        for (int k = 0; k < 8; k++) begin
          correction[column][k] <= k == 0 ? 10'd1 : 10'd0;
        end
        delta[column] <= '0;
        gamma[column] <= 10'd1;
        carry[column] <= '0;
        length[column] <= '0;
        root_count[column] <= '0;
      end else begin
        case (state)
          STATE_SOLVE: begin
            // update one coefficient
            if (solve_write) begin
              for (int k = 0; k < 9; k++) begin
                if (coefficient == 4'(k)) begin
                  lambda[column][k] <= new_lambda[column];
                end
              end
              carry[column] <= correction_read[column];
              carry_previous[column] <= carry[column];
              last_lambda[column] <= new_lambda[column];
              lambda_previous[column] <= lambda_read[column];
            end

            // hold the step's decision, which is settled in its first cycle
            if (coefficient == 4'd0) begin
              update_step[column] <= update[column];
            end

            // B(x) is written one cycle behind Lambda, from registered values.
            // B(x) of the last step is never read, and leaving it unwritten
            // keeps its upper coefficients zero for Omega at level 3.
            if (correction_write) begin
              for (int k = 0; k < 8; k++) begin
                if (coefficient == 4'(k + 1)) begin
                  correction[column][k] <= correction_value[column];
                end
              end
            end

            // accumulate the next discrepancy one cycle behind
            if (coefficient != 4'd0) begin
              accumulator[column] <= accumulated[column];
            end

            // close the step
            if (step_end) begin
              carry[column] <= '0;
              if (update_step[column]) begin
                gamma[column] <= delta[column];
                length[column] <= step + erasure_count - length[column];
              end
              if (erasure_pass && step != 4'd0) begin
                length[column] <= length[column] + 4'd1;
              end
              if (step + 4'd1 <= erasure_count) begin
                delta[column] <= erasure_next;
              end else begin
                delta[column] <= accumulated[column];
              end
            end
          end
          STATE_OMEGA: begin
            // Omega_k = sum of Lambda_i T_(k+1-i)
            accumulator[column] <= accumulated[column];
            if (omega_write) begin
              for (int k = 0; k < 8; k++) begin
                if (omega_index == 3'(k)) begin
                  correction[column][k] <= accumulated[column];
                end
              end
            end
          end
          STATE_SEARCH: begin
            // step every term to the next position
            for (int k = 1; k < 9; k++) begin
              lambda[column][k] <= gf_mul(lambda[column][k], LOCATOR_STEP[10*k +: 10]);
            end
            for (int k = 0; k < 8; k++) begin
              correction[column][k] <= gf_mul(correction[column][k], EVALUATOR_STEP[10*k +: 10]);
            end
            gamma[column] <= evaluator_value[column];
            delta[column] <= derivative_value[column];
            carry[column] <= gf_power32(derivative_value[column]);
            if (search_sample && locator_value[column] == '0 && root_count[column] != 4'd15) begin
              root_count[column] <= root_count[column] + 4'd1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Forney division as numerator * d^32 / d^33, where d^33 lies in GF(32).
  // Gamma holds the numerator, delta the derivative d and carry d^32.
  always_ff @(posedge clk) begin
    if (clearing) begin
      search_valid <= 1'b0;
      divide_valid <= 1'b0;
    end else if (state == STATE_SEARCH) begin
      search_valid <= search_sample;
      divide_valid <= search_valid;
      search_row <= ~position[5:0];
      divide_row <= search_row;
      for (int column = 0; column < 2; column++) begin
        search_root[column] <= locator_value[column] == '0;
        divide_root[column] <= search_root[column];
        divide_inverse[column] <= subfield_inverse(second_product[column][5:0]);
        divide_product[column] <= first_product[column];
      end
    end
  end

  // Fixes are pushed in decreasing row order and popped in increasing order.
  // A decode that lists more than 2t rows always fails its root counts, so
  // the stack is not checked for overflow.
  always_ff @(posedge clk) begin
    if (clearing) begin
      stack_count <= '0;
    end else if (push) begin
      stack_count <= stack_count + 4'd1;
      stack_row[0] <= divide_row;
      stack_a[0] <= fix_value[0];
      stack_b[0] <= fix_value[1];
      for (int k = 1; k < 8; k++) begin
        stack_row[k] <= stack_row[k-1];
        stack_a[k] <= stack_a[k-1];
        stack_b[k] <= stack_b[k-1];
      end
    end else if (state == STATE_EMIT) begin
      stack_count <= stack_count - 4'd1;
      for (int k = 0; k < 7; k++) begin
        stack_row[k] <= stack_row[k+1];
        stack_a[k] <= stack_a[k+1];
        stack_b[k] <= stack_b[k+1];
      end
    end
  end

  assign busy = state != STATE_IDLE;
  assign idle = (state == STATE_IDLE || state == STATE_COLLECT) && !row_valid;
  assign fix_valid = state == STATE_EMIT;
  assign fix_row = stack_row[0];
  assign fix_a = stack_a[0];
  assign fix_b = stack_b[0];
  assign done = state == STATE_DONE;
  assign fail = done && failed;

endmodule
