// Puttyroot-ECC top

module puttyroot
  import puttyroot_pkg::*;
#(
  parameter int CHIEN_WIDTH = 64
) (
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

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
  output logic        irq,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // boundary reset registers
  logic core_rst_n;
  logic axil_core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge axil_clk) begin
    axil_core_rst_n <= axil_rst_n;
  end

  // scan chains are stitched after placement
  assign scan_out = 8'b0;

  // register file controls
  logic        ctrl_enable;
  logic [1:0]  ctrl_max_level;

  // receiver outputs
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [9:0]  beat_index;
  logic        beat_slot;
  logic [1:0]  beat_tag;
  logic        frame_start;
  logic [15:0] frame_seq;
  logic [1:0]  frame_max_level;
  logic        frame_received;
  logic        frame_abort;
  logic        abort_slot;
  logic [1:0]  abort_tag;
  logic        event_accepted;
  logic        event_rejected;
  logic        event_aborted;

  stream_receiver u_stream_receiver (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .ctrl_enable     (ctrl_enable),
    .ctrl_max_level  (ctrl_max_level),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_index      (beat_index),
    .beat_slot       (beat_slot),
    .beat_tag        (beat_tag),
    .frame_start     (frame_start),
    .frame_seq       (frame_seq),
    .frame_max_level (frame_max_level),
    .frame_received  (frame_received),
    .frame_abort     (frame_abort),
    .abort_slot      (abort_slot),
    .abort_tag       (abort_tag),
    .event_accepted  (event_accepted),
    .event_rejected  (event_rejected),
    .event_aborted   (event_aborted)
  );

  // row syndromes
  logic        syndrome_clk;
  logic        syndrome_idle;
  logic        syn_valid;
  logic [5:0]  syn_row;
  logic        syn_slot;
  logic [1:0]  syn_tag;
  logic [79:0] syn_value;

  clock_gate u_syndrome_gate (
    .clk         (clk),
    .enable      (~syndrome_idle | beat_valid | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clk)
  );

  row_syndrome u_row_syndrome (
    .clk        (syndrome_clk),
    .rst_n      (core_rst_n),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_index (beat_index),
    .beat_slot  (beat_slot),
    .beat_tag   (beat_tag),
    .syn_valid  (syn_valid),
    .syn_row    (syn_row),
    .syn_slot   (syn_slot),
    .syn_tag    (syn_tag),
    .syn_value  (syn_value),
    .idle       (syndrome_idle)
  );

  // data writer
  logic        write_valid;
  logic [1:0]  write_bank;
  logic [7:0]  write_addr;
  logic [63:0] write_data;

  data_writer u_data_writer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_index  (beat_index),
    .beat_slot   (beat_slot),
    .beat_tag    (beat_tag),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .write_addr  (write_addr),
    .write_data  (write_data)
  );

  // syndrome RAMs, owned by the sequencer
  logic        syn_ram0_ce;
  logic        syn_ram0_we;
  logic [6:0]  syn_ram0_addr;
  logic [63:0] syn_ram0_wdata;
  logic [63:0] syn_ram0_rdata;
  logic        syn_ram1_ce;
  logic        syn_ram1_we;
  logic [6:0]  syn_ram1_addr;
  logic [63:0] syn_ram1_wdata;
  logic [63:0] syn_ram1_rdata;

  sram_128x64 u_syn_ram0 (
    .clk   (clk),
    .ce    (syn_ram0_ce),
    .we    (syn_ram0_we),
    .addr  (syn_ram0_addr),
    .wdata (syn_ram0_wdata),
    .rdata (syn_ram0_rdata)
  );

  sram_128x64 u_syn_ram1 (
    .clk   (clk),
    .ce    (syn_ram1_ce),
    .we    (syn_ram1_we),
    .addr  (syn_ram1_addr),
    .wdata (syn_ram1_wdata),
    .rdata (syn_ram1_rdata)
  );

  // solver, search and outer decoder interfaces
  logic                     job_valid;
  logic                     job_ready;
  logic [79:0]              job_syndromes;
  pass_ctx_t                job_ctx;
  logic                     locator_valid;
  logic                     locator_ready;
  logic [89:0]              locator;
  logic [3:0]               locator_degree;
  pass_ctx_t                locator_ctx;
  logic                     mask_valid;
  logic [9:0]               mask_first;
  logic [CHIEN_WIDTH-1:0]   mask_roots;
  pass_ctx_t                mask_ctx;
  logic                     result_valid;
  logic                     result_ok;
  logic [9:0]               result_count;
  logic [39:0]              result_terms;
  pass_ctx_t                result_ctx;
  logic [4:0]               corrector_free;
  logic                     rs_start;
  logic [1:0]               rs_level;
  logic                     column_valid;
  logic [9:0]               column_a;
  logic [9:0]               column_b;
  logic                     column_erased;
  logic                     rs_busy;
  logic                     fix_valid;
  logic [5:0]               fix_row;
  logic [9:0]               fix_a;
  logic [9:0]               fix_b;
  logic                     rs_done;
  logic                     rs_fail;
  logic                     status_valid;
  logic                     status_slot;
  logic [1:0]               status_tag;
  logic [63:0]              status_word;

  // frame sequencer
  logic sequencer_clk;
  logic sequencer_idle;

  clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (~sequencer_idle | frame_start | frame_received | frame_abort | syn_valid | result_valid | fix_valid | rs_done | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  frame_sequencer u_frame_sequencer (
    .clk             (sequencer_clk),
    .rst_n           (core_rst_n),
    .frame_start     (frame_start),
    .frame_seq       (frame_seq),
    .frame_max_level (frame_max_level),
    .beat_slot       (beat_slot),
    .beat_tag        (beat_tag),
    .frame_received  (frame_received),
    .frame_abort     (frame_abort),
    .abort_slot      (abort_slot),
    .abort_tag       (abort_tag),
    .syn_valid       (syn_valid),
    .syn_row         (syn_row),
    .syn_slot        (syn_slot),
    .syn_tag         (syn_tag),
    .syn_value       (syn_value),
    .syn_ram0_ce     (syn_ram0_ce),
    .syn_ram0_we     (syn_ram0_we),
    .syn_ram0_addr   (syn_ram0_addr),
    .syn_ram0_wdata  (syn_ram0_wdata),
    .syn_ram0_rdata  (syn_ram0_rdata),
    .syn_ram1_ce     (syn_ram1_ce),
    .syn_ram1_we     (syn_ram1_we),
    .syn_ram1_addr   (syn_ram1_addr),
    .syn_ram1_wdata  (syn_ram1_wdata),
    .syn_ram1_rdata  (syn_ram1_rdata),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_syndromes   (job_syndromes),
    .job_ctx         (job_ctx),
    .result_valid    (result_valid),
    .result_ok       (result_ok),
    .result_count    (result_count),
    .result_terms    (result_terms),
    .result_ctx      (result_ctx),
    .rs_start        (rs_start),
    .rs_level        (rs_level),
    .rs_column_valid (column_valid),
    .rs_column_a     (column_a),
    .rs_column_b     (column_b),
    .rs_column_erased (column_erased),
    .rs_busy         (rs_busy),
    .rs_fix_valid    (fix_valid),
    .rs_fix_row      (fix_row),
    .rs_fix_a        (fix_a),
    .rs_fix_b        (fix_b),
    .rs_done         (rs_done),
    .rs_fail         (rs_fail),
    .status_valid    (status_valid),
    .status_slot     (status_slot),
    .status_tag      (status_tag),
    .status_word     (status_word),
    .idle            (sequencer_idle)
  );

  // BM solver
  logic solver_clk;
  logic solver_idle;

  clock_gate u_solver_gate (
    .clk         (clk),
    .enable      (~solver_idle | job_valid | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  bm_solver u_bm_solver (
    .clk            (solver_clk),
    .rst_n          (core_rst_n),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_syndromes  (job_syndromes),
    .job_ctx        (job_ctx),
    .locator_valid  (locator_valid),
    .locator_ready  (locator_ready),
    .locator        (locator),
    .locator_degree (locator_degree),
    .locator_ctx    (locator_ctx),
    .idle           (solver_idle)
  );

  // Chien search
  logic search_clk;
  logic search_idle;

  clock_gate u_search_gate (
    .clk         (clk),
    .enable      (~search_idle | locator_valid | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  chien_search #(
    .CHIEN_WIDTH (CHIEN_WIDTH)
  ) u_chien_search (
    .clk            (search_clk),
    .rst_n          (core_rst_n),
    .locator_valid  (locator_valid),
    .locator_ready  (locator_ready),
    .locator        (locator),
    .locator_degree (locator_degree),
    .locator_ctx    (locator_ctx),
    .corrector_free (corrector_free),
    .mask_valid     (mask_valid),
    .mask_first     (mask_first),
    .mask_roots     (mask_roots),
    .mask_ctx       (mask_ctx),
    .result_valid   (result_valid),
    .result_ok      (result_ok),
    .result_count   (result_count),
    .result_terms   (result_terms),
    .result_ctx     (result_ctx),
    .idle           (search_idle)
  );

  // outer RS decoder
  logic outer_clk;
  logic outer_idle;

  clock_gate u_outer_gate (
    .clk         (clk),
    .enable      (~outer_idle | rs_start | column_valid | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (outer_clk)
  );

  rs_decoder u_rs_decoder (
    .clk           (outer_clk),
    .rst_n         (core_rst_n),
    .start         (rs_start),
    .level         (rs_level),
    .column_valid  (column_valid),
    .column_a      (column_a),
    .column_b      (column_b),
    .column_erased (column_erased),
    .busy          (rs_busy),
    .fix_valid     (fix_valid),
    .fix_row       (fix_row),
    .fix_a         (fix_a),
    .fix_b         (fix_b),
    .done          (rs_done),
    .fail          (rs_fail),
    .idle          (outer_idle)
  );

  // data banks: the writer has priority, the corrector takes the rest
  logic [3:0]       bank_ce;
  logic [3:0]       bank_we;
  logic [3:0][7:0]  bank_addr;
  logic [3:0][63:0] bank_wdata;
  logic [3:0][63:0] bank_rdata;
  logic [3:0]       corrector_ce;
  logic [3:0]       corrector_we;
  logic [3:0][7:0]  corrector_addr;
  logic [3:0][63:0] corrector_wdata;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic writer_owns;

    assign writer_owns = write_valid && (write_bank == 2'(bank));
    assign bank_ce[bank] = writer_owns | corrector_ce[bank];
    assign bank_we[bank] = writer_owns | corrector_we[bank];
    assign bank_addr[bank] = writer_owns ? write_addr : corrector_addr[bank];
    assign bank_wdata[bank] = writer_owns ? write_data : corrector_wdata[bank];
  end

  sram_256x64 u_data_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  sram_256x64 u_data_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  sram_256x64 u_data_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  sram_256x64 u_data_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // corrector and output
  logic        status_sent;
  logic [63:0] sent_word;

  corrector #(
    .CHIEN_WIDTH (CHIEN_WIDTH)
  ) u_corrector (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .mask_valid    (mask_valid),
    .mask_first    (mask_first),
    .mask_roots    (mask_roots),
    .mask_ctx      (mask_ctx),
    .result_valid  (result_valid),
    .result_ok     (result_ok),
    .result_ctx    (result_ctx),
    .free_entries  (corrector_free),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .bank_ce       (corrector_ce),
    .bank_we       (corrector_we),
    .bank_addr     (corrector_addr),
    .bank_wdata    (corrector_wdata),
    .bank_rdata    (bank_rdata),
    .frame_start   (frame_start),
    .frame_seq     (frame_seq),
    .beat_slot     (beat_slot),
    .beat_tag      (beat_tag),
    .frame_abort   (frame_abort),
    .abort_slot    (abort_slot),
    .abort_tag     (abort_tag),
    .status_valid  (status_valid),
    .status_slot   (status_slot),
    .status_tag    (status_tag),
    .status_word   (status_word),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .status_sent   (status_sent),
    .sent_word     (sent_word)
  );

  // registers and AXI4-Lite slave
  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        reply;
  logic [31:0] reply_rdata;
  logic        reply_error;
  logic        core_reset;
  logic        irq_level;

  ecc_regs u_ecc_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_wstrb  (request_wstrb),
    .reply          (reply),
    .reply_rdata    (reply_rdata),
    .reply_error    (reply_error),
    .core_reset     (core_reset),
    .ctrl_enable    (ctrl_enable),
    .ctrl_max_level (ctrl_max_level),
    .event_accepted (event_accepted),
    .event_rejected (event_rejected),
    .event_aborted  (event_aborted),
    .status_sent    (status_sent),
    .sent_word      (sent_word),
    .irq_level      (irq_level)
  );

  axil_slave u_axil_slave (
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_core_rst_n),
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
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_wstrb  (request_wstrb),
    .reply          (reply),
    .reply_rdata    (reply_rdata),
    .reply_error    (reply_error),
    .core_reset     (core_reset),
    .irq_level      (irq_level),
    .irq            (irq)
  );

endmodule
