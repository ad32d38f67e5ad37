// AXI4-Lite slave

module axil_slave (
  input  logic        axil_clk,
  input  logic        axil_rst_n,

  // AXI4-Lite
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // register file
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        reply,
  input  logic [31:0] reply_rdata,
  input  logic        reply_error,
  input  logic        core_reset,

  input  logic        irq_level,
  output logic        irq
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  typedef enum logic [2:0] {
    SLAVE_IDLE,
    SLAVE_ACCEPT,
    SLAVE_REQUEST,
    SLAVE_WAIT,
    SLAVE_RESPOND
  } slave_state_t;

  slave_state_t state;
  logic         core_reset_seen;

  // input registers
  logic [7:0]  awaddr;
  logic        awvalid;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  logic [7:0]  araddr;
  logic        arvalid;

  always_ff @(posedge axil_clk) begin
    awvalid <= s_axil_awvalid;
    wvalid <= s_axil_wvalid;
    arvalid <= s_axil_arvalid;
    awaddr <= s_axil_awaddr;
    wdata <= s_axil_wdata;
    wstrb <= s_axil_wstrb;
    araddr <= s_axil_araddr;
  end

  // The address and data registers still hold the accepted access in the request cycle,
  // because the master keeps them until the handshake at the start of that cycle.
  assign request_addr = request_write ? awaddr : araddr;
  assign request_wdata = wdata;
  assign request_wstrb = wstrb;

  // Wait one more axil_clk cycle after either reset ends, so that no ready rises before the
  // second axil_clk edge after both resets are sampled high.
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      core_reset_seen <= 1'b1;
    end else begin
      core_reset_seen <= core_reset;
    end
  end

  logic take_write;
  logic take_read;
  logic can_take;

  assign can_take = !core_reset && !core_reset_seen;
  assign take_write = can_take && awvalid && wvalid;
  assign take_read = can_take && arvalid && !(awvalid && wvalid);

  // one access at a time
  logic       response_done;
  logic       reply_taken;
  logic [1:0] response_code;

  assign response_done = request_write ? s_axil_bready : s_axil_rready;
  assign reply_taken = reply || core_reset;
  assign response_code = reply && !reply_error ? RESP_OKAY : RESP_SLVERR;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      state <= SLAVE_IDLE;
      request <= 1'b0;
      request_write <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESP_OKAY;
      s_axil_rdata <= 32'd0;
    end else begin
      case (state)
        SLAVE_IDLE: begin
          if (take_write || take_read) begin
            state <= SLAVE_ACCEPT;
            request_write <= take_write;
            s_axil_awready <= take_write;
            s_axil_wready <= take_write;
            s_axil_arready <= take_read;
          end
        end
        SLAVE_ACCEPT: begin
          state <= SLAVE_REQUEST;
          request <= 1'b1;
          s_axil_awready <= 1'b0;
          s_axil_wready <= 1'b0;
          s_axil_arready <= 1'b0;
        end
        SLAVE_REQUEST, SLAVE_WAIT: begin
          request <= 1'b0;
          if (reply_taken) begin
            state <= SLAVE_RESPOND;
            s_axil_bvalid <= request_write;
            s_axil_bresp <= response_code;
            s_axil_rvalid <= !request_write;
            s_axil_rresp <= response_code;
            s_axil_rdata <= reply_rdata;
          end else begin
            state <= SLAVE_WAIT;
          end
        end
        SLAVE_RESPOND: begin
          // The ready inputs end the response in the cycle of the handshake, so they reach
          // these registers without an input register; a registered copy would repeat it.
          if (response_done) begin
            state <= SLAVE_IDLE;
            s_axil_bvalid <= 1'b0;
            s_axil_rvalid <= 1'b0;
          end
        end
        default: begin
          state <= SLAVE_IDLE;
        end
      endcase
    end
  end

  // interrupt
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_level;
    end
  end

endmodule
