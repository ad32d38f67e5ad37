// Berlekamp-Massey solver

module bm_solver
  import puttyroot_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic job_valid,
  output logic job_ready,
  input  logic [79:0] job_syndromes,
  input  pass_ctx_t job_ctx,

  output logic locator_valid,
  input  logic locator_ready,
  output logic [89:0] locator,
  output logic [3:0] locator_degree,
  output pass_ctx_t locator_ctx,

  output logic idle
);

  // Rows of the linear map x -> x^(2^power), row k at [10k +: 10]
  function automatic logic [99:0] frobenius_matrix(input int power);
    logic [99:0] matrix;
    logic [9:0] column;
    matrix = '0;
    for (int l = 0; l < 10; l++) begin
      column = gf_alpha_pow(l << power);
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

  localparam logic [99:0] SQUARE = frobenius_matrix(1);
  localparam logic [99:0] FOURTH = frobenius_matrix(2);
  localparam logic [99:0] EIGHTH = frobenius_matrix(3);

  // Job holding register
  logic held_valid;
  logic [79:0] held_syndromes;
  pass_ctx_t held_ctx;

  // Iteration state
  logic running;
  logic [2:0] iteration;
  logic [3:0] length;
  logic [9:0] gamma;
  logic [9:0] lambda [9];
  logic [9:0] beta [1:7];
  logic [9:0] delta [8];
  logic [9:0] theta [7];
  pass_ctx_t ctx;

  logic load;
  logic first_iteration;
  logic update;
  logic [9:0] discrepancy;
  logic [9:0] syndrome [15];
  logic [9:0] lambda_next [9];
  logic [9:0] beta_next [1:7];
  logic [9:0] delta_next [8];
  logic [9:0] theta_next [7];

  // Handshakes
  assign job_ready = ~held_valid | (~running & ~locator_valid);
  assign load = held_valid & ((~running & ~locator_valid) | (locator_valid & locator_ready));
  assign idle = ~held_valid & ~running & ~locator_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (job_valid && job_ready) begin
      held_valid <= 1'b1;
    end else if (load) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      held_syndromes <= job_syndromes;
      held_ctx <= job_ctx;
    end
  end

  // Syndromes S1..S15, even ones as squares
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      syndrome[2 * m] = held_syndromes[10 * m +: 10];
    end
    syndrome[1] = linear_map(syndrome[0], SQUARE);
    syndrome[3] = linear_map(syndrome[0], FOURTH);
    syndrome[5] = linear_map(syndrome[2], SQUARE);
    syndrome[7] = linear_map(syndrome[0], EIGHTH);
    syndrome[9] = linear_map(syndrome[4], SQUARE);
    syndrome[11] = linear_map(syndrome[2], FOURTH);
    syndrome[13] = linear_map(syndrome[6], SQUARE);
  end

  // One iteration covers an odd and an even step. The even step has a zero
  // discrepancy in a binary code, so its scaling by gamma is left out. The
  // correction polynomial starts as 1 and gains x at every step, so its
  // constant term is 1 only before the first iteration.
  assign discrepancy = delta[0];
  assign first_iteration = (iteration == 3'd0);
  assign update = (discrepancy != 10'd0) && (length <= {1'b0, iteration});

  always_comb begin
    lambda_next[0] = gf_mul(gamma, lambda[0]);
    lambda_next[1] = gf_mul(gamma, lambda[1]) ^ (first_iteration ? discrepancy : 10'd0);
    for (int j = 2; j < 9; j++) begin
      lambda_next[j] = gf_mul(gamma, lambda[j]) ^ gf_mul(discrepancy, beta[j - 1]);
    end

    for (int c = 0; c < 7; c++) begin
      delta_next[c] = gf_mul(gamma, delta[c + 1]) ^ gf_mul(discrepancy, theta[c]);
    end
    delta_next[7] = 10'd0;

    beta_next[1] = update ? lambda[0] : 10'd0;
    beta_next[2] = update ? lambda[1] : {9'd0, first_iteration};
    for (int j = 3; j < 8; j++) begin
      beta_next[j] = update ? lambda[j - 1] : beta[j - 2];
    end

    for (int c = 0; c < 7; c++) begin
      theta_next[c] = update ? delta[c + 1] : theta[c];
    end
  end

  // Iterations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      locator_valid <= 1'b0;
    end else if (load) begin
      running <= 1'b1;
      locator_valid <= 1'b0;
    end else if (running && iteration == {ctx.level, 1'b1}) begin
      running <= 1'b0;
      locator_valid <= 1'b1;
    end else if (locator_valid && locator_ready) begin
      locator_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      iteration <= 3'd0;
      length <= 4'd0;
      gamma <= 10'd1;
      ctx <= held_ctx;
      lambda[0] <= 10'd1;
      for (int j = 1; j < 9; j++) begin
        lambda[j] <= 10'd0;
      end
      for (int j = 1; j < 8; j++) begin
        beta[j] <= 10'd0;
      end
      for (int c = 0; c < 8; c++) begin
        delta[c] <= syndrome[2 * c];
      end
      for (int c = 0; c < 7; c++) begin
        theta[c] <= syndrome[2 * c + 1];
      end
    end else if (running) begin
      iteration <= iteration + 3'd1;
      lambda <= lambda_next;
      beta <= beta_next;
      delta <= delta_next;
      theta <= theta_next;
      if (update) begin
        gamma <= discrepancy;
        length <= {iteration, 1'b1} - length;
      end
    end
  end

  // Outputs
  always_comb begin
    for (int j = 0; j < 9; j++) begin
      locator[10 * j +: 10] = lambda[j];
    end
  end

  assign locator_degree = (length > 4'd9) ? 4'd9 : length;
  assign locator_ctx = ctx;

endmodule
