// Reset unknown-state check

`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;
  localparam int CONTROL_OUTPUTS = 9;
  localparam real CLK_HIGH_NS = 0.454;
  localparam real CLK_LOW_NS = 0.455;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_bready = 1'b0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        irq;
  logic [7:0]  scan_out;

  puttyroot dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  // Both edges are set in one process, so that flops on either clock see the same old values.
  initial begin
    forever begin
      #(CLK_LOW_NS);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(CLK_HIGH_NS);
      clk = 1'b0;
    end
  end

  // Control outputs
  logic [CONTROL_OUTPUTS-1:0] control;
  string control_names [CONTROL_OUTPUTS] = '{
    "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast", "s_axil_awready", "s_axil_wready",
    "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "irq"
  };

  assign control = {irq, s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready,
                    s_axil_awready, m_axis_tlast, m_axis_tuser, m_axis_tvalid};

  int unknown_cycles [CONTROL_OUTPUTS];
  int first_unknown [CONTROL_OUTPUTS];
  int stream_data_unknown;
  int write_response_unknown;
  int read_data_unknown;
  int data_while_valid;
  int cycle;

  // Check one clk cycle
  // Data outputs may be unknown while their valid is low, and are only counted then.
  task automatic check_cycle();
    for (int i = 0; i < CONTROL_OUTPUTS; i++) begin
      if ($isunknown(control[i])) begin
        if (unknown_cycles[i] == 0) begin
          first_unknown[i] = cycle;
          $display("xcheck: %s is %b at cycle %0d after reset", control_names[i], control[i], cycle);
        end
        unknown_cycles[i]++;
      end
    end

    if ($isunknown(m_axis_tdata)) begin
      if (m_axis_tvalid === 1'b1) begin
        data_while_valid++;
        $display("xcheck: m_axis_tdata unknown with m_axis_tvalid high at cycle %0d", cycle);
      end else begin
        stream_data_unknown++;
      end
    end

    if ($isunknown(s_axil_bresp)) begin
      if (s_axil_bvalid === 1'b1) begin
        data_while_valid++;
        $display("xcheck: s_axil_bresp unknown with s_axil_bvalid high at cycle %0d", cycle);
      end else begin
        write_response_unknown++;
      end
    end

    if ($isunknown({s_axil_rdata, s_axil_rresp})) begin
      if (s_axil_rvalid === 1'b1) begin
        data_while_valid++;
        $display("xcheck: s_axil_rdata or s_axil_rresp unknown with s_axil_rvalid high at cycle %0d", cycle);
      end else begin
        read_data_unknown++;
      end
    end
  endtask

  int failures;

  initial begin
    $display("xcheck: both resets low for %0d clk cycles from an unknown start, inputs idle", RESET_CYCLES);

    // Hold both resets
    // Both start low, so clk edges 1 to 4 and axil_clk edges 1 and 2 sample them low.
    @(negedge clk);
    $display("xcheck: control outputs after the first clk edge: %b", control);
    repeat (RESET_CYCLES - 1) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    $display("xcheck: resets released at %.3f ns, control outputs %b", $realtime, control);

    // Check every cycle after release
    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      check_cycle();
      @(negedge clk);
      if (cycle % 100 == 99) begin
        $display("xcheck: %0d cycles checked", cycle + 1);
      end
    end

    // Summarize
    failures = data_while_valid;
    for (int i = 0; i < CONTROL_OUTPUTS; i++) begin
      if (unknown_cycles[i] > 0) begin
        $display("xcheck: %s unknown in %0d of %0d cycles, first at cycle %0d",
                 control_names[i], unknown_cycles[i], CHECK_CYCLES, first_unknown[i]);
        failures++;
      end else begin
        $display("xcheck: %s known in all %0d cycles", control_names[i], CHECK_CYCLES);
      end
    end
    $display("xcheck: data outputs unknown while their valid was low (allowed): m_axis_tdata %0d, s_axil_bresp %0d, s_axil_rdata or rresp %0d cycles",
             stream_data_unknown, write_response_unknown, read_data_unknown);

    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("xcheck: %0d control outputs or valid data outputs unknown after reset", failures);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
