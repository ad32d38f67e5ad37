// Row syndrome unit

module row_syndrome
  import puttyroot_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [9:0]  beat_index,
  input  logic        beat_slot,
  input  logic [1:0]  beat_tag,

  output logic        syn_valid,
  output logic [5:0]  syn_row,
  output logic        syn_slot,
  output logic [1:0]  syn_tag,
  output logic [79:0] syn_value,

  output logic        idle
);

  localparam int SYNDROMES = 8;
  localparam int GROUPS = 4;
  localparam int GROUP_BITS = 16;

  // Four rows fill exactly 37 beats, so row boundaries repeat with that period.
  localparam int GROUP_BEATS = 4 * ROW_BITS / 64;

  // alpha^(power * (63 - b)) for every bit b of a beat
  function automatic logic [639:0] beat_weights(input int power);
    logic [639:0] weights;
    for (int b = 0; b < 64; b++) begin
      weights[10 * b +: 10] = gf_alpha_pow(power * (63 - b));
    end
    return weights;
  endfunction

  function automatic logic [9:0] group_sum(input logic [15:0] bits, input logic [159:0] weights);
    logic [9:0] sum;
    sum = '0;
    for (int b = 0; b < GROUP_BITS; b++) begin
      sum = sum ^ (weights[10 * b +: 10] & {10{bits[b]}});
    end
    return sum;
  endfunction

  // position of the beat among the four rows of its group
  logic [5:0] next_position;
  logic [3:0] next_group;
  logic [5:0] position;
  logic [3:0] group;
  logic       row_ends;
  logic [1:0] end_quarter;
  logic [3:0] old_groups;

  always_comb begin
    position = (beat_index == '0) ? '0 : next_position;
    group = (beat_index == '0) ? '0 : next_group;

    row_ends = 1'b0;
    end_quarter = '0;
    for (int k = 0; k < 4; k++) begin
      if (position == 6'((ROW_BITS * (k + 1) - 1) / 64)) begin
        row_ends = 1'b1;
        end_quarter = 2'(k);
      end
    end
    old_groups = row_ends ? (4'b1111 >> (2'd3 - end_quarter)) : 4'b0000;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_position <= '0;
      next_group <= '0;
    end else if (beat_valid) begin
      if (position == 6'(GROUP_BEATS - 1)) begin
        next_position <= '0;
        next_group <= group + 4'd1;
      end else begin
        next_position <= position + 6'd1;
        next_group <= group;
      end
    end
  end

  // stage 1: weighted sums of each 16-bit group
  logic                    s1_valid;
  logic [9:0]              s1_sums [SYNDROMES][GROUPS];
  logic                    s1_continue;
  logic [3:0]              s1_old_groups;
  logic                    s1_end;
  logic [1:0]              s1_quarter;
  logic [5:0]              s1_row;
  logic                    s1_slot;
  logic [1:0]              s1_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      s1_continue <= ~row_ends & (position != '0);
      s1_old_groups <= old_groups;
      s1_end <= row_ends;
      s1_quarter <= end_quarter;
      s1_row <= {group, end_quarter};
      s1_slot <= beat_slot;
      s1_tag <= beat_tag;
    end
  end

  for (genvar m = 0; m < SYNDROMES; m++) begin : g_group_sums
    localparam logic [639:0] WEIGHTS = beat_weights(2 * m + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      always_ff @(posedge clk) begin
        if (beat_valid) begin
          s1_sums[m][g] <= group_sum(beat_data[GROUP_BITS * g +: GROUP_BITS],
                                     WEIGHTS[160 * g +: 160]);
        end
      end
    end
  end

  // stage 2: Horner step for the open row, and the row that ends here
  logic              s2_valid;
  logic [9:0]        s2_done [SYNDROMES];
  logic [1:0]        s2_quarter;
  logic [5:0]        s2_row;
  logic              s2_slot;
  logic [1:0]        s2_tag;
  logic [9:0]        accumulator [SYNDROMES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid & s1_end;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid && s1_end) begin
      s2_quarter <= s1_quarter;
      s2_row <= s1_row;
      s2_slot <= s1_slot;
      s2_tag <= s1_tag;
    end
  end

  for (genvar m = 0; m < SYNDROMES; m++) begin : g_horner
    localparam logic [9:0] STEP = gf_alpha_pow(64 * (2 * m + 1));

    logic [9:0] stepped;
    logic [9:0] old_part;
    logic [9:0] new_part;

    always_comb begin
      stepped = gf_mul(accumulator[m], STEP);
      old_part = '0;
      new_part = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (s1_old_groups[g]) begin
          old_part = old_part ^ s1_sums[m][g];
        end else begin
          new_part = new_part ^ s1_sums[m][g];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (s1_valid) begin
        accumulator[m] <= (s1_continue ? stepped : 10'd0) ^ new_part;
      end
      if (s1_valid && s1_end) begin
        s2_done[m] <= stepped ^ old_part;
      end
    end
  end

  // stage 3: scale out the bits that the last beat held past the row end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syn_valid <= 1'b0;
      syn_row <= '0;
      syn_slot <= 1'b0;
      syn_tag <= '0;
    end else begin
      syn_valid <= s2_valid;
      if (s2_valid) begin
        syn_row <= s2_row;
        syn_slot <= s2_slot;
        syn_tag <= s2_tag;
      end
    end
  end

  for (genvar m = 0; m < SYNDROMES; m++) begin : g_align
    localparam logic [9:0] ALIGN_16 = gf_alpha_pow(-(2 * m + 1) * 48);
    localparam logic [9:0] ALIGN_32 = gf_alpha_pow(-(2 * m + 1) * 32);
    localparam logic [9:0] ALIGN_48 = gf_alpha_pow(-(2 * m + 1) * 16);

    always_ff @(posedge clk) begin
      if (s2_valid) begin
        case (s2_quarter)
          2'd0: syn_value[10 * m +: 10] <= gf_mul(s2_done[m], ALIGN_16);
          2'd1: syn_value[10 * m +: 10] <= gf_mul(s2_done[m], ALIGN_32);
          2'd2: syn_value[10 * m +: 10] <= gf_mul(s2_done[m], ALIGN_48);
          default: syn_value[10 * m +: 10] <= s2_done[m];
        endcase
      end
    end
  end

  assign idle = ~(s1_valid | s2_valid | syn_valid);

endmodule
