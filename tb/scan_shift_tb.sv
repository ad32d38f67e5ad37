// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 16;
  localparam real HALF_PERIOD_NS = 2.5;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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

  // Functional inputs rest at 0, resets included, while the chains shift.
  puttyroot dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (1'b0),
    .axil_rst_n     (1'b0),
    .s_axis_tdata   (64'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tuser   (1'b0),
    .s_axis_tlast   (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (8'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift clocks
  // In shift both clocks run at 200 MHz with the same edges, set in one process.
  initial begin
    forever begin
      #(HALF_PERIOD_NS);
      clk = 1'b1;
      axil_clk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
      axil_clk = 1'b0;
    end
  end

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int shift_cycles;

  // Read the traced chains
  task automatic read_chains(output int missing);
    int value;
    missing = 0;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] <= 0) begin
        $display("scan_shift: no length for chain %0d (+length%0d)", k, k);
        missing++;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), value)) begin
        $display("scan_shift: no inversion for chain %0d (+invert%0d)", k, k);
        missing++;
      end
      invert[k] = value[0];
      longest = (length[k] > longest) ? length[k] : longest;
    end
  endtask

  // Draw each chain's pattern from its own 16-bit LFSR
  logic [15:0] lfsr [CHAINS];
  bit pattern [CHAINS][$];

  task automatic next_bits();
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k].push_back(lfsr[k][0]);
      lfsr[k] = {lfsr[k][0] ^ lfsr[k][2] ^ lfsr[k][3] ^ lfsr[k][5], lfsr[k][15:1]};
    end
  endtask

  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int missing;
  int failed_chains;
  logic expected;

  initial begin
    read_chains(missing);
    if (missing > 0) begin
      $error("scan_shift: chain lengths or inversions not given");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    shift_cycles = 2 * longest + EXTRA_BITS;
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 16'hACE1 ^ (16'h1111 * (k + 1));
      first_mismatch[k] = -1;
      $display("scan_shift: chain %0d of %0d flops, scan_out %s", k, length[k], invert[k] ? "inverted" : "true");
    end
    $display("scan_shift: %0d cycles at 5.0 ns with scan_en high", shift_cycles);

    // Shift and compare
    // scan_out is sampled at the falling edge, before scan_in moves, so the bit driven at
    // falling edge n comes back at falling edge n + length.
    for (int n = 0; n < shift_cycles; n++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (n >= length[k]) begin
          expected = pattern[k][n - length[k]] ^ invert[k];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            if (mismatches[k] < 4) begin
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                       k, n, scan_out[k], expected, n - length[k]);
            end
            if (first_mismatch[k] < 0) begin
              first_mismatch[k] = n;
            end
            mismatches[k]++;
          end
        end
      end
      next_bits();
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern[k][n];
      end
      if (n % 500 == 499) begin
        $display("scan_shift: %0d cycles shifted", n + 1);
      end
    end

    // Summarize
    failed_chains = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0 && compared[k] >= length[k] + EXTRA_BITS) begin
        $display("scan_shift: chain %0d passes, %0d bits compared", k, compared[k]);
      end else begin
        $display("scan_shift: chain %0d fails, %0d of %0d bits wrong, first at cycle %0d",
                 k, mismatches[k], compared[k], first_mismatch[k]);
        failed_chains++;
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("scan_shift: %0d of %0d chains fail", failed_chains, CHAINS);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
