// Chien search slice

module chien_slice
  import puttyroot_pkg::*;
#(
  parameter int OFFSET = 0
) (
  input  logic [79:0] base,
  input  logic [9:0] lambda0,
  output logic root
);

  // Row k of the map sum over j of base_j * alpha^(j * OFFSET), at [80k +: 80]
  function automatic logic [799:0] slice_matrix(input int offset);
    logic [799:0] matrix;
    logic [9:0] column;
    matrix = '0;
    for (int j = 1; j <= 8; j++) begin
      for (int l = 0; l < 10; l++) begin
        column = gf_alpha_pow(j * offset + l);
        for (int k = 0; k < 10; k++) begin
          matrix[80 * k + 10 * (j - 1) + l] = column[k];
        end
      end
    end
    return matrix;
  endfunction

  localparam logic [799:0] MATRIX = slice_matrix(OFFSET);

  logic [9:0] sum;

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      sum[k] = ^(base & MATRIX[80 * k +: 80]);
    end
  end

  assign root = (sum == lambda0);

endmodule
