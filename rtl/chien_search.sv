// Chien search

module chien_search
  import puttyroot_pkg::*;
#(
  parameter int CHIEN_WIDTH = 64
) (
  input  logic clk,
  input  logic rst_n,

  input  logic locator_valid,
  output logic locator_ready,
  input  logic [89:0] locator,
  input  logic [3:0] locator_degree,
  input  pass_ctx_t locator_ctx,

  input  logic [4:0] corrector_free,

  output logic mask_valid,
  output logic [9:0] mask_first,
  output logic [CHIEN_WIDTH-1:0] mask_roots,
  output pass_ctx_t mask_ctx,

  output logic result_valid,
  output logic result_ok,
  output logic [9:0] result_count,
  output logic [39:0] result_terms,
  output pass_ctx_t result_ctx,

  output logic idle
);

  localparam int W = CHIEN_WIDTH;
  localparam int PASSES = (ROW_BITS + W - 1) / W;
  localparam int LAST_PASS = PASSES - 1;
  localparam int LAST_PASS_BITS = ROW_BITS - LAST_PASS * W;
  localparam int DATA_PASSES = (DATA_BITS + W - 1) / W;
  localparam int LAST_DATA_PASS = DATA_PASSES - 1;
  localparam int LAST_DATA_BITS = DATA_BITS - LAST_DATA_PASS * W;
  localparam int PASS_BITS = $clog2(PASSES);
  localparam int COUNT_GROUPS = (W + 7) / 8;
  localparam int TERM_GROUPS = (W + 15) / 16;

  // Rows of the map x -> x * alpha^exponent, row k at [10k +: 10]
  function automatic logic [99:0] alpha_matrix(input int exponent);
    logic [99:0] matrix;
    logic [9:0] column;
    matrix = '0;
    for (int l = 0; l < 10; l++) begin
      column = gf_alpha_pow(exponent + l);
      for (int k = 0; k < 10; k++) begin
        matrix[10 * k + l] = column[k];
      end
    end
    return matrix;
  endfunction

  function automatic logic [9:0] linear_map(input logic [9:0] value, input logic [99:0] matrix);
    logic [9:0] result;
    for (int k = 0; k < 10; k++) begin
      result[k] = ^(value & matrix[10 * k +: 10]);
    end
    return result;
  endfunction

  // Bit b of row k is bit k of alpha^(-j * b), for the terms of E_j
  function automatic logic [10*TERM_GROUPS*16-1:0] term_matrix(input int j);
    logic [10*TERM_GROUPS*16-1:0] matrix;
    logic [9:0] value;
    matrix = '0;
    for (int b = 0; b < W; b++) begin
      value = gf_alpha_pow(-j * b);
      for (int k = 0; k < 10; k++) begin
        matrix[TERM_GROUPS * 16 * k + b] = value[k];
      end
    end
    return matrix;
  endfunction

  // Data words that the data bits of a pass can touch
  function automatic logic [1:0] word_span(input int pass);
    int first;
    int last;
    first = pass * W;
    last = pass * W + W - 1;
    if (last > DATA_BITS - 1) begin
      last = DATA_BITS - 1;
    end
    if (first > last) begin
      return 2'd0;
    end
    return 2'(last / 64 - first / 64 + 1);
  endfunction

  // Pending locator, registered at the array
  logic pending_valid;
  logic [89:0] pending_locator;
  logic [3:0] pending_degree;
  pass_ctx_t pending_ctx;

  // Base registers, one pass a cycle
  logic base_valid;
  logic [PASS_BITS-1:0] base_pass;
  logic [79:0] base;
  logic [79:0] base_start;
  logic [79:0] base_step;
  logic [9:0] base_lambda0;
  logic [3:0] base_degree;
  pass_ctx_t base_ctx;

  // Root flags
  logic [W-1:0] slice_root;
  logic root_valid;
  logic [PASS_BITS-1:0] root_pass;
  logic [W-1:0] root_flags;
  logic [3:0] root_degree;
  pass_ctx_t root_ctx;

  // Group counts and partial terms
  logic [COUNT_GROUPS*8-1:0] count_flags;
  logic [TERM_GROUPS*16-1:0] term_flags;
  logic [3:0] flag_count [COUNT_GROUPS];
  logic [W-1:0] data_flags;
  logic group_valid;
  logic group_first;
  logic group_last;
  logic [PASS_BITS-1:0] group_pass;
  logic [3:0] group_count [COUNT_GROUPS];
  logic [39:0] group_terms [TERM_GROUPS];
  logic [3:0] group_degree;
  pass_ctx_t group_ctx;

  // Pass totals
  logic [6:0] count_sum;
  logic [39:0] terms_sum;
  logic pass_valid;
  logic pass_first;
  logic pass_last;
  logic [6:0] pass_count;
  logic [39:0] pass_terms;
  logic [3:0] pass_degree;
  pass_ctx_t pass_ctx;

  // Row accumulators
  logic row_done;
  logic [9:0] row_count;
  logic [39:0] row_terms;
  logic [39:0] row_terms_step;
  logic [39:0] row_terms_final;
  logic [3:0] row_degree;
  pass_ctx_t row_ctx;
  logic [3:0] row_t;

  // Credit for the corrector
  logic [1:0] base_span;
  logic [1:0] root_span;
  logic [1:0] mask_span;
  logic [3:0] held_masks;
  logic credit_ok;
  logic start;

  // Take a locator
  assign locator_ready = ~pending_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (locator_valid && locator_ready) begin
      pending_valid <= 1'b1;
    end else if (start) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (locator_valid && locator_ready) begin
      pending_locator <= locator;
      pending_degree <= locator_degree;
      pending_ctx <= locator_ctx;
    end
  end

  // Count the most masks that the passes in flight can still give, and the
  // mask on the output this cycle. A row starts only while the base is idle
  // or holds its last pass, so only that pass is counted there.
  assign base_span = base_valid ? word_span(LAST_PASS) : 2'd0;

  always_comb begin
    root_span = 2'd0;
    mask_span = 2'd0;
    for (int p = 0; p < PASSES; p++) begin
      if (root_valid && root_pass == PASS_BITS'(p)) begin
        root_span = word_span(p);
      end
      if (mask_valid && group_pass == PASS_BITS'(p)) begin
        mask_span = word_span(p);
      end
    end
  end

  assign held_masks = 4'(base_span) + 4'(root_span) + 4'(mask_span);
  assign credit_ok = {1'b0, corrector_free} >= 6'd8 + 6'(held_masks);

  // Start a row only after the last pass of the one before
  assign start = pending_valid && credit_ok && (!base_valid || base_pass == PASS_BITS'(LAST_PASS));

  // Scale lambda_j by alpha^(-591 j) to start, then by alpha^(j W) each pass
  for (genvar j = 1; j <= 8; j++) begin : g_base
    localparam logic [99:0] START_MATRIX = alpha_matrix(-(ROW_BITS - 1) * j);
    localparam logic [99:0] STEP_MATRIX = alpha_matrix(j * W);
    assign base_start[10 * (j - 1) +: 10] = linear_map(pending_locator[10 * j +: 10], START_MATRIX);
    assign base_step[10 * (j - 1) +: 10] = linear_map(base[10 * (j - 1) +: 10], STEP_MATRIX);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_valid <= 1'b0;
    end else if (start) begin
      base_valid <= 1'b1;
    end else if (base_valid && base_pass == PASS_BITS'(LAST_PASS)) begin
      base_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      base_pass <= '0;
      base <= base_start;
      base_lambda0 <= pending_locator[9:0];
      base_degree <= pending_degree;
      base_ctx <= pending_ctx;
    end else if (base_valid && base_pass != PASS_BITS'(LAST_PASS)) begin
      base_pass <= base_pass + 1'b1;
      base <= base_step;
    end
  end

  // Evaluate the locator at W positions
  for (genvar b = 0; b < W; b++) begin : g_slice
    chien_slice #(
      .OFFSET(b)
    ) u_slice (
      .base(base),
      .lambda0(base_lambda0),
      .root(slice_root[b])
    );
  end

  // Register the roots, dropping positions past the row in the last pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
    end else begin
      root_valid <= base_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (base_valid) begin
      root_pass <= base_pass;
      root_degree <= base_degree;
      root_ctx <= base_ctx;
      for (int b = 0; b < W; b++) begin
        if (b < LAST_PASS_BITS) begin
          root_flags[b] <= slice_root[b];
        end else begin
          root_flags[b] <= slice_root[b] && base_pass != PASS_BITS'(LAST_PASS);
        end
      end
    end
  end

  // Keep the data bits of the pass for the mask
  always_comb begin
    for (int b = 0; b < W; b++) begin
      if (b < LAST_DATA_BITS) begin
        data_flags[b] = root_flags[b] && root_pass <= PASS_BITS'(LAST_DATA_PASS);
      end else begin
        data_flags[b] = root_flags[b] && root_pass < PASS_BITS'(LAST_DATA_PASS);
      end
    end
  end

  // Send the mask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_valid <= 1'b0;
    end else begin
      mask_valid <= root_valid && (data_flags != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (root_valid) begin
      mask_first <= 10'(root_pass * W);
      mask_roots <= data_flags;
      mask_ctx <= root_ctx;
    end
  end

  // Count roots in groups of 8 and sum terms in groups of 16
  assign count_flags = (COUNT_GROUPS * 8)'(root_flags);
  assign term_flags = (TERM_GROUPS * 16)'(root_flags);

  always_comb begin
    for (int g = 0; g < COUNT_GROUPS; g++) begin
      flag_count[g] = '0;
      for (int b = 0; b < 8; b++) begin
        flag_count[g] = flag_count[g] + 4'(count_flags[8 * g + b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= root_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (root_valid) begin
      group_pass <= root_pass;
      group_first <= root_pass == '0;
      group_last <= root_pass == PASS_BITS'(LAST_PASS);
      group_degree <= root_degree;
      group_ctx <= root_ctx;
      for (int g = 0; g < COUNT_GROUPS; g++) begin
        group_count[g] <= flag_count[g];
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_term
    localparam logic [10*TERM_GROUPS*16-1:0] MATRIX = term_matrix(2 * e + 9);
    for (genvar g = 0; g < TERM_GROUPS; g++) begin : g_group
      for (genvar k = 0; k < 10; k++) begin : g_bit
        always_ff @(posedge clk) begin
          if (root_valid) begin
            group_terms[g][10 * e + k] <= ^(term_flags[16 * g +: 16] & MATRIX[TERM_GROUPS * 16 * k + 16 * g +: 16]);
          end
        end
      end
    end
  end

  // Total the pass
  always_comb begin
    count_sum = '0;
    for (int g = 0; g < COUNT_GROUPS; g++) begin
      count_sum = count_sum + 7'(group_count[g]);
    end
    terms_sum = '0;
    for (int g = 0; g < TERM_GROUPS; g++) begin
      terms_sum = terms_sum ^ group_terms[g];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      pass_first <= group_first;
      pass_last <= group_last;
      pass_count <= count_sum;
      pass_terms <= terms_sum;
      pass_degree <= group_degree;
      pass_ctx <= group_ctx;
    end
  end

  // Accumulate the row, Horner style over the passes
  for (genvar e = 0; e < 4; e++) begin : g_horner
    localparam logic [99:0] STEP_MATRIX = alpha_matrix((2 * e + 9) * W);
    localparam logic [99:0] FINAL_MATRIX = alpha_matrix((2 * e + 9) * (ROW_BITS - 1 - LAST_PASS * W));
    assign row_terms_step[10 * e +: 10] = linear_map(row_terms[10 * e +: 10], STEP_MATRIX);
    assign row_terms_final[10 * e +: 10] = linear_map(row_terms[10 * e +: 10], FINAL_MATRIX);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_done <= 1'b0;
    end else begin
      row_done <= pass_valid && pass_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_valid) begin
      row_count <= (pass_first ? 10'd0 : row_count) + 10'(pass_count);
      row_terms <= (pass_first ? 40'd0 : row_terms_step) ^ pass_terms;
      row_degree <= pass_degree;
      row_ctx <= pass_ctx;
    end
  end

  // Send the result
  assign row_t = {1'b0, row_ctx.level, 1'b0} + 4'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= row_done;
    end
  end

  always_ff @(posedge clk) begin
    if (row_done) begin
      result_ok <= row_degree <= row_t && row_count == 10'(row_degree);
      result_count <= row_count;
      result_terms <= row_terms_final;
      result_ctx <= row_ctx;
    end
  end

  assign idle = ~pending_valid & ~base_valid & ~root_valid & ~group_valid & ~pass_valid & ~row_done & ~result_valid;

endmodule
