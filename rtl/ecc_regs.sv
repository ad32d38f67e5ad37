// Register file

module ecc_regs
  import puttyroot_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // requests from the AXI4-Lite slave
  input  logic        request,
  input  logic        request_write,
  // Accesses are whole words, and no register has a writable bit above bit 2.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  request_addr,
  input  logic [31:0] request_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  request_wstrb,
  output logic        reply,
  output logic [31:0] reply_rdata,
  output logic        reply_error,
  output logic        core_reset,

  // controls
  output logic        ctrl_enable,
  output logic [1:0]  ctrl_max_level,

  // events
  input  logic        event_accepted,
  input  logic        event_rejected,
  input  logic        event_aborted,
  input  logic        status_sent,
  // Only the fields that the counters and LAST_STATUS use are read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] sent_word,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        irq_level
);

  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CTRL = 6'h01;
  localparam logic [5:0] WORD_IRQ_STATUS = 6'h02;
  localparam logic [5:0] WORD_IRQ_ENABLE = 6'h03;
  localparam logic [5:0] WORD_FRAMES_ACCEPTED = 6'h04;
  localparam logic [5:0] WORD_FRAMES_DROPPED = 6'h05;
  localparam logic [5:0] WORD_FRAMES_UNCORR = 6'h06;
  localparam logic [5:0] WORD_ROWS_FAILED = 6'h07;
  localparam logic [5:0] WORD_BITS_CORRECTED = 6'h08;
  localparam logic [5:0] WORD_LAST_STATUS = 6'h09;

  logic        request_seen;
  logic        act;
  logic        reply_first;
  logic [5:0]  word;
  logic        write_any;
  logic        write_low;

  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [31:0] frames_accepted;
  logic [31:0] frames_dropped;
  logic [31:0] frames_uncorr;
  logic [31:0] rows_failed;
  logic [31:0] bits_corrected;
  logic [31:0] last_status;

  // core reset for the slave
  always_ff @(posedge clk) begin
    core_reset <= !rst_n;
  end

  // This register needs no reset, because it only follows the request line.
  always_ff @(posedge clk) begin
    request_seen <= request;
  end

  // act once, in the first cycle of a request
  assign act = request && !request_seen;
  assign word = request_addr[7:2];
  assign write_any = act && request_write && request_wstrb != 4'd0;
  assign write_low = act && request_write && request_wstrb[0];

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_max_level <= 2'd3;
    end else if (write_low && word == WORD_CTRL) begin
      ctrl_enable <= request_wdata[0];
      ctrl_max_level <= request_wdata[2:1];
    end
  end

  // interrupt causes, events win over a clear
  logic [2:0] irq_set;
  logic [2:0] irq_clear;

  assign irq_set = {event_rejected || event_aborted, status_sent && sent_word[0], status_sent};
  assign irq_clear = write_low && word == WORD_IRQ_STATUS ? request_wdata[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 3'd0;
      irq_enable <= 3'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (write_low && word == WORD_IRQ_ENABLE) begin
        irq_enable <= request_wdata[2:0];
      end
    end
  end

  assign irq_level = (irq_status & irq_enable) != 3'd0;

  // counters, clear before increment, saturating
  function automatic logic [31:0] count_up(input logic [31:0] value, input logic [31:0] increment, input logic clear);
    logic [32:0] sum;
    if (clear) begin
      return increment;
    end
    sum = {1'b0, value} + {1'b0, increment};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  logic [31:0] dropped_increment;
  logic [31:0] failed_increment;
  logic [31:0] bits_increment;

  assign dropped_increment = 32'(event_rejected) + 32'(event_aborted);
  assign failed_increment = status_sent ? 32'(sent_word[14:8]) : 32'd0;
  assign bits_increment = status_sent ? 32'(sent_word[47:32]) : 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_accepted <= 32'd0;
      frames_dropped <= 32'd0;
      frames_uncorr <= 32'd0;
      rows_failed <= 32'd0;
      bits_corrected <= 32'd0;
    end else begin
      frames_accepted <= count_up(frames_accepted, 32'(event_accepted), write_any && word == WORD_FRAMES_ACCEPTED);
      frames_dropped <= count_up(frames_dropped, dropped_increment, write_any && word == WORD_FRAMES_DROPPED);
      frames_uncorr <= count_up(frames_uncorr, 32'(status_sent && sent_word[0]), write_any && word == WORD_FRAMES_UNCORR);
      rows_failed <= count_up(rows_failed, failed_increment, write_any && word == WORD_ROWS_FAILED);
      bits_corrected <= count_up(bits_corrected, bits_increment, write_any && word == WORD_BITS_CORRECTED);
    end
  end

  // last status beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_status <= 32'd0;
    end else if (status_sent) begin
      last_status <= sent_word[31:0];
    end
  end

  // revision field, held in tie cells for metal-only changes
  logic [7:0] revision;

  metal_revision #(
    .VALUE (BLOCK_ID[7:0])
  ) u_revision (
    .revision (revision)
  );

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (word)
      WORD_ID: read_value = {BLOCK_ID[31:8], revision};
      WORD_CTRL: read_value = {29'd0, ctrl_max_level, ctrl_enable};
      WORD_IRQ_STATUS: read_value = {29'd0, irq_status};
      WORD_IRQ_ENABLE: read_value = {29'd0, irq_enable};
      WORD_FRAMES_ACCEPTED: read_value = frames_accepted;
      WORD_FRAMES_DROPPED: read_value = frames_dropped;
      WORD_FRAMES_UNCORR: read_value = frames_uncorr;
      WORD_ROWS_FAILED: read_value = rows_failed;
      WORD_BITS_CORRECTED: read_value = bits_corrected;
      WORD_LAST_STATUS: read_value = last_status;
      default: read_value = 32'd0;
    endcase
  end

  // reply, held for two cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply <= 1'b0;
      reply_first <= 1'b0;
    end else begin
      reply <= act || reply_first;
      reply_first <= act;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_rdata <= 32'd0;
    end else if (act) begin
      reply_rdata <= read_value;
    end
  end

  // The register file answers every access it performs with OKAY. SLVERR comes from the
  // slave when the core is in reset.
  assign reply_error = 1'b0;

endmodule
