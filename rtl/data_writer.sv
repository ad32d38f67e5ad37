// Data buffer writer

module data_writer
  import puttyroot_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [9:0]  beat_index,
  input  logic        beat_slot,
  // the frame tag is not needed to place words
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  beat_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        write_valid,
  output logic [1:0]  write_bank,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data
);

  // Four rows fill exactly 37 beats, so row boundaries repeat with that period.
  localparam int GROUP_BEATS = 4 * ROW_BITS / 64;

  // A row that starts inside a beat completes its first word one beat after its start.
  function automatic int first_word_position(input int quarter);
    return ROW_BITS * quarter / 64 + ((ROW_BITS * quarter % 64) != 0 ? 1 : 0);
  endfunction

  // find the data word that a beat at a position completes
  function automatic logic [5:0] word_of_position(input logic [5:0] position);
    logic       here;
    logic [1:0] quarter;
    logic [2:0] word;
    here = 1'b0;
    quarter = '0;
    word = '0;
    for (int k = 0; k < 4; k++) begin
      if (position >= 6'(first_word_position(k))
          && position < 6'(first_word_position(k) + WORDS_PER_ROW)) begin
        here = 1'b1;
        quarter = 2'(k);
        word = 3'(position - 6'(first_word_position(k)));
      end
    end
    return {here, quarter, word};
  endfunction

  // Track the position of the next beat among the four rows of its group, and
  // decode its word a beat ahead. Beat 0 of a frame is at position 0.
  logic [5:0] next_position;
  logic [3:0] next_group;
  logic [5:0] next_word_code;
  logic [5:0] position;
  logic [3:0] group;
  logic [5:0] word_code;
  logic       word_here;
  logic [1:0] quarter;
  logic [2:0] word;

  always_comb begin
    position = (beat_index == '0) ? '0 : next_position;
    group = (beat_index == '0) ? '0 : next_group;
    word_code = (beat_index == '0) ? word_of_position('0) : next_word_code;
    {word_here, quarter, word} = word_code;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_position <= '0;
      next_group <= '0;
      next_word_code <= '0;
    end else if (beat_valid) begin
      if (position == 6'(GROUP_BEATS - 1)) begin
        next_position <= '0;
        next_group <= group + 4'd1;
        next_word_code <= word_of_position('0);
      end else begin
        next_position <= position + 6'd1;
        next_group <= group;
        next_word_code <= word_of_position(position + 6'd1);
      end
    end
  end

  // keep the tail of the previous beat for rows that start inside a beat
  logic [63:16] previous;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      previous <= beat_data[63:16];
    end
  end

  // realign and write the word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_bank <= '0;
      write_addr <= '0;
    end else begin
      write_valid <= beat_valid & word_here;
      if (beat_valid && word_here) begin
        write_bank <= {beat_slot, word[0]};
        write_addr <= {group, quarter, word[2:1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && word_here) begin
      case (quarter)
        2'd0: write_data <= beat_data;
        2'd1: write_data <= {beat_data[15:0], previous[63:16]};
        2'd2: write_data <= {beat_data[31:0], previous[63:32]};
        default: write_data <= {beat_data[47:0], previous[63:48]};
      endcase
    end
  end

endmodule
