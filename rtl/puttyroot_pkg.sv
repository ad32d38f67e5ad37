// Puttyroot-ECC package

package puttyroot_pkg;

  // frame geometry
  localparam int ROW_BITS = 592;
  localparam int DATA_BITS = 512;
  localparam int ROWS = 64;
  localparam int WORDS_PER_ROW = 8;
  localparam int FRAME_BEATS = 592;
  localparam int FRAME_PERIOD = 1184;

  // fixed schedule, in clk cycles from the first input beat at the port
  localparam int OUTPUT_LATENCY = 1770;
  localparam int DECODE_DEADLINE = 1620;

  localparam logic [31:0] BLOCK_ID = 32'h5052_0100;

  // row pass context, carried from the job through the BM solver and the Chien search
  typedef struct packed {
    logic undo;
    logic [1:0] level;
    logic [1:0] tag;
    logic slot;
    logic [5:0] row;
  } pass_ctx_t;

  localparam int PASS_CTX_BITS = $bits(pass_ctx_t);

  // GF(2^10) with x^10 + x^3 + 1
  function automatic logic [9:0] gf_mul(input logic [9:0] a, input logic [9:0] b);
    logic [18:0] product;
    product = '0;
    for (int i = 0; i < 10; i++) begin
      if (b[i]) begin
        product = product ^ (19'(a) << i);
      end
    end
    for (int k = 18; k >= 10; k--) begin
      if (product[k]) begin
        product[k] = 1'b0;
        product[k - 10] = ~product[k - 10];
        product[k - 7] = ~product[k - 7];
      end
    end
    return product[9:0];
  endfunction

  function automatic logic [9:0] gf_square(input logic [9:0] a);
    return gf_mul(a, a);
  endfunction

  // alpha to any integer power, for constants
  function automatic logic [9:0] gf_alpha_pow(input int exponent);
    int e;
    logic [9:0] result;
    logic [9:0] base;
    e = exponent % 1023;
    if (e < 0) begin
      e = e + 1023;
    end
    result = 10'd1;
    base = 10'd2;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      if (e[bit_index]) begin
        result = gf_mul(result, base);
      end
      base = gf_mul(base, base);
    end
    return result;
  endfunction

endpackage
