// Stream receiver

module stream_receiver
  import puttyroot_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  input  logic        ctrl_enable,
  input  logic [1:0]  ctrl_max_level,

  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [9:0]  beat_index,
  output logic        beat_slot,
  output logic [1:0]  beat_tag,

  output logic        frame_start,
  output logic [15:0] frame_seq,
  output logic [1:0]  frame_max_level,
  output logic        frame_received,
  output logic        frame_abort,
  output logic        abort_slot,
  output logic [1:0]  abort_tag,

  output logic        event_accepted,
  output logic        event_rejected,
  output logic        event_aborted
);

  // Edges from the port sample of a first beat to the cycle with frame_start.
  // The corrector's RX_DELAY parameter defaults to the same value.
  localparam int RX_DELAY = 1;

  localparam int LAST_BEAT = FRAME_BEATS - 1;

  // boundary registers
  logic [63:0] port_data;
  logic        port_valid;
  logic        port_user;
  logic        port_last;

  // Hold off the port for one edge after reset, so that the first beat taken is
  // the one sampled on the second edge after the top's register sees rst_n high.
  logic        port_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_open <= 1'b0;
    end else begin
      port_valid <= s_axis_tvalid & port_open;
      port_open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= s_axis_tdata;
    port_user <= s_axis_tuser;
    port_last <= s_axis_tlast;
  end

  // frame state
  logic        in_frame;
  logic [9:0]  next_index;
  logic        last_expected;
  logic [10:0] since_start;
  logic [15:0] next_seq;

  logic first_beat;
  logic spacing_met;
  logic accept;
  logic reject;
  logic gap;
  logic framing_error;
  logic take_beat;
  logic take_first;
  logic abort_now;

  // classify the sampled beat
  always_comb begin
    first_beat = port_valid & port_user & ~in_frame;
    spacing_met = (since_start == 11'(FRAME_PERIOD));
    accept = first_beat & ctrl_enable & spacing_met;
    reject = first_beat & ~accept;

    gap = in_frame & ~port_valid;
    framing_error = in_frame & port_valid & (port_user | (port_last != last_expected));

    take_first = accept & ~port_last;
    take_beat = take_first | (in_frame & port_valid & ~framing_error);
    abort_now = gap | framing_error | (accept & port_last);
  end

  // track the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      next_index <= '0;
      last_expected <= 1'b0;
      since_start <= 11'(FRAME_PERIOD);
      next_seq <= '0;
    end else begin
      if (accept) begin
        since_start <= 11'd1;
        next_seq <= next_seq + 16'd1;
      end else if (!spacing_met) begin
        since_start <= since_start + 11'd1;
      end

      // keep the beat-591 test in a register, off the path through take_beat
      if (take_first) begin
        in_frame <= 1'b1;
        next_index <= 10'd1;
        last_expected <= 1'b0;
      end else if (abort_now || (take_beat && last_expected)) begin
        in_frame <= 1'b0;
      end else if (take_beat) begin
        next_index <= next_index + 10'd1;
        last_expected <= (next_index == 10'(LAST_BEAT - 1));
      end
    end
  end

  // register the beat and its frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_index <= '0;
      beat_slot <= 1'b0;
      beat_tag <= '0;
      frame_start <= 1'b0;
      frame_seq <= '0;
      frame_max_level <= 2'd1;
      frame_received <= 1'b0;
      frame_abort <= 1'b0;
      event_accepted <= 1'b0;
      event_rejected <= 1'b0;
    end else begin
      beat_valid <= take_beat;
      frame_start <= take_first;
      frame_received <= take_beat & ~take_first & last_expected;
      frame_abort <= abort_now;
      event_accepted <= accept;
      event_rejected <= reject;

      if (take_beat) begin
        beat_index <= take_first ? 10'd0 : next_index;
      end

      if (accept) begin
        beat_slot <= next_seq[0];
        beat_tag <= next_seq[1:0];
        frame_seq <= next_seq;
        frame_max_level <= (ctrl_max_level == 2'd0) ? 2'd1 : ctrl_max_level;
      end
    end
  end

  // Load the data on any sampled beat, so that its 64 enables come from a flop.
  // beat_valid qualifies it.
  always_ff @(posedge clk) begin
    if (port_valid) begin
      beat_data <= port_data;
    end
  end

  assign abort_slot = beat_slot;
  assign abort_tag = beat_tag;
  assign event_aborted = frame_abort;

endmodule
