// Corrector and stream output

module corrector
  import puttyroot_pkg::*;
#(
  parameter int CHIEN_WIDTH = 64,
  // must equal RX_DELAY of stream_receiver
  parameter int RX_DELAY = 1
)
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   mask_valid,
  input  logic [9:0]             mask_first,
  input  logic [CHIEN_WIDTH-1:0] mask_roots,
  input  pass_ctx_t              mask_ctx,

  input  logic                   result_valid,
  input  logic                   result_ok,
  input  pass_ctx_t              result_ctx,

  output logic [4:0]             free_entries,

  input  logic                   write_valid,
  input  logic [1:0]             write_bank,

  output logic [3:0]             bank_ce,
  output logic [3:0]             bank_we,
  output logic [3:0][7:0]        bank_addr,
  output logic [3:0][63:0]       bank_wdata,
  input  logic [3:0][63:0]       bank_rdata,

  input  logic                   frame_start,
  // the sequencer puts the sequence number into the status word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]            frame_seq,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   beat_slot,
  input  logic [1:0]             beat_tag,
  input  logic                   frame_abort,
  input  logic                   abort_slot,
  input  logic [1:0]             abort_tag,

  input  logic                   status_valid,
  input  logic                   status_slot,
  // a slot holds one frame at a time, so the slot alone places the status word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             status_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]            status_word,

  output logic [63:0]            m_axis_tdata,
  output logic                   m_axis_tvalid,
  output logic                   m_axis_tuser,
  output logic                   m_axis_tlast,

  output logic                   status_sent,
  output logic [63:0]            sent_word
);

  localparam int ENTRIES = 16;
  localparam int OPS = 3;
  localparam int DATA_PASSES = (DATA_BITS + CHIEN_WIDTH - 1) / CHIEN_WIDTH;

  // Words that one pass can touch, with passes starting at multiples of the width
  function automatic int pass_word_span(input int width);
    int span;
    int last;
    span = 1;
    for (int first = 0; first < DATA_BITS; first += width) begin
      last = (first + width < DATA_BITS) ? first + width - 1 : DATA_BITS - 1;
      if (last / 64 - first / 64 + 1 > span) begin
        span = last / 64 - first / 64 + 1;
      end
    end
    return span;
  endfunction

  localparam int SPAN = pass_word_span(CHIEN_WIDTH);

  // The countdown is loaded on the edge after frame_start. The bank read, the
  // read data and the m_axis register then take three more edges.
  localparam int START_COUNT = OUTPUT_LATENCY - RX_DELAY - 4;

  typedef enum logic [1:0] {
    ENTRY_FREE,
    ENTRY_PENDING,
    ENTRY_COMMITTED
  } entry_state_t;

  typedef enum logic [2:0] {
    OP_IDLE,
    OP_WAIT_READ,
    OP_READ,
    OP_CAPTURE,
    OP_WAIT_WRITE,
    OP_WRITE
  } op_state_t;

  // split the pass into word masks
  logic [64*SPAN-1:0] aligned;
  logic [63:0]        slice_mask [SPAN];
  logic [2:0]         slice_word [SPAN];
  logic [SPAN-1:0]    slice_live;

  always_comb begin
    aligned = '0;
    for (int pass = 0; pass < DATA_PASSES; pass++) begin
      if (mask_first == 10'(pass * CHIEN_WIDTH)) begin
        aligned = aligned | ((64 * SPAN)'(mask_roots) << ((pass * CHIEN_WIDTH) % 64));
      end
    end

    for (int m = 0; m < SPAN; m++) begin
      slice_mask[m] = aligned[64 * m +: 64];
      slice_word[m] = mask_first[8:6] + 3'(m);
      slice_live[m] = mask_valid & (|slice_mask[m]);
    end
  end

  // word-mask queue
  entry_state_t entry_state [ENTRIES];
  logic [63:0]  entry_mask [ENTRIES];
  logic [2:0]   entry_word [ENTRIES];
  pass_ctx_t    entry_ctx [ENTRIES];

  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] entry_committed;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_free[i] = (entry_state[i] == ENTRY_FREE);
      entry_committed[i] = (entry_state[i] == ENTRY_COMMITTED);
    end
  end

  // give each slice its own free entry
  logic [ENTRIES-1:0] available;
  logic [ENTRIES-1:0] pick [SPAN];

  always_comb begin
    available = entry_free;
    for (int m = 0; m < SPAN; m++) begin
      pick[m] = available & (~available + ENTRIES'(1));
      available = available & ~pick[m];
    end
  end

  // report free entries, counting every slice of a pass as taken
  logic [4:0] free_count;

  always_comb begin
    free_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_count = free_count + 5'(entry_free[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entries <= 5'(ENTRIES);
    end else if (!mask_valid) begin
      free_entries <= free_count;
    end else if (free_count > 5'(SPAN)) begin
      free_entries <= free_count - 5'(SPAN);
    end else begin
      free_entries <= '0;
    end
  end

  // choose the next committed entry, round robin
  logic [3:0]           rotate_from;
  logic [2*ENTRIES-1:0] search;
  logic                 candidate_valid;
  logic [3:0]           candidate;
  logic [1:0]           candidate_bank;
  logic [7:0]           candidate_addr;

  always_comb begin
    search = {entry_committed, entry_committed & ~((ENTRIES'(1) << rotate_from) - ENTRIES'(1))};
    candidate_valid = |entry_committed;
    candidate = '0;
    for (int i = 2 * ENTRIES - 1; i >= 0; i--) begin
      if (search[i]) begin
        candidate = 4'(i);
      end
    end
    candidate_bank = {entry_ctx[candidate].slot, entry_word[candidate][0]};
    candidate_addr = {entry_ctx[candidate].row, entry_word[candidate][2:1]};
  end

  // read-modify-write operations
  op_state_t   op_state [OPS];
  logic [1:0]  op_bank [OPS];
  logic [7:0]  op_addr [OPS];
  logic [63:0] op_mask [OPS];
  logic [63:0] op_word [OPS];

  // Hold back a candidate whose word is already in flight, so that its read sees
  // the earlier write.
  logic          hazard;
  logic          op_free;
  logic [OPS-1:0] op_free_select;
  logic          take;

  always_comb begin
    hazard = 1'b0;
    op_free = 1'b0;
    op_free_select = '0;
    for (int o = 0; o < OPS; o++) begin
      if (op_state[o] != OP_IDLE && op_bank[o] == candidate_bank && op_addr[o] == candidate_addr) begin
        hazard = 1'b1;
      end
      if (op_state[o] == OP_IDLE && !op_free) begin
        op_free = 1'b1;
        op_free_select[o] = 1'b1;
      end
    end
    take = candidate_valid & op_free & ~hazard;
  end

  // update the queue
  logic [ENTRIES-1:0] abort_match;
  logic [ENTRIES-1:0] result_match;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      abort_match[i] = frame_abort && entry_ctx[i].slot == abort_slot && entry_ctx[i].tag == abort_tag;
      result_match[i] = result_valid && entry_ctx[i] == result_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_state[i] <= ENTRY_FREE;
      end
      rotate_from <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_free[i]) begin
          for (int m = 0; m < SPAN; m++) begin
            if (pick[m][i] && slice_live[m]) begin
              entry_state[i] <= ENTRY_PENDING;
            end
          end
        end else if (abort_match[i]) begin
          entry_state[i] <= ENTRY_FREE;
        end else if (entry_state[i] == ENTRY_PENDING && result_match[i]) begin
          entry_state[i] <= result_ok ? ENTRY_COMMITTED : ENTRY_FREE;
        end else if (take && candidate == 4'(i)) begin
          entry_state[i] <= ENTRY_FREE;
        end
      end
      if (take) begin
        rotate_from <= candidate + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int m = 0; m < SPAN; m++) begin
        if (pick[m][i] && slice_live[m]) begin
          entry_mask[i] <= slice_mask[m];
          entry_word[i] <= slice_word[m];
          entry_ctx[i] <= mask_ctx;
        end
      end
    end
  end

  // output stream state
  logic        out_pending [2];
  logic [1:0]  out_tag [2];
  logic [10:0] out_count [2];
  logic [63:0] status_store [2];

  logic        read_active;
  logic        read_slot;
  logic [9:0]  read_index;
  logic        send_active;
  logic        send_slot;
  logic [9:0]  send_index;
  logic        sent_slot;

  logic        start_output;
  logic        start_slot;
  logic        next_read_active;
  logic        next_read_slot;
  logic [9:0]  next_read_index;

  always_comb begin
    start_output = 1'b0;
    start_slot = 1'b0;
    for (int s = 1; s >= 0; s--) begin
      if (out_pending[s] && out_count[s] == '0) begin
        start_output = 1'b1;
        start_slot = 1'(s);
      end
    end

    next_read_active = read_active;
    next_read_slot = read_slot;
    next_read_index = read_index;
    if (read_active) begin
      if (read_index == 10'(DATA_BITS)) begin
        next_read_active = 1'b0;
      end else begin
        next_read_index = read_index + 10'd1;
      end
    end else if (start_output) begin
      next_read_active = 1'b1;
      next_read_slot = start_slot;
      next_read_index = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        out_pending[s] <= 1'b0;
        out_tag[s] <= '0;
        out_count[s] <= '0;
      end
      read_active <= 1'b0;
      read_slot <= 1'b0;
      read_index <= '0;
      send_active <= 1'b0;
      send_slot <= 1'b0;
      send_index <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (frame_start && beat_slot == 1'(s)) begin
          out_pending[s] <= 1'b1;
          out_tag[s] <= beat_tag;
          out_count[s] <= 11'(START_COUNT);
        end else if (frame_abort && abort_slot == 1'(s) && abort_tag == out_tag[s]) begin
          out_pending[s] <= 1'b0;
        end else if (!read_active && start_output && start_slot == 1'(s)) begin
          out_pending[s] <= 1'b0;
        end else if (out_pending[s] && out_count[s] != '0) begin
          out_count[s] <= out_count[s] - 11'd1;
        end
      end

      read_active <= next_read_active;
      read_slot <= next_read_slot;
      read_index <= next_read_index;
      send_active <= read_active;
      send_slot <= read_slot;
      send_index <= read_index;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (status_valid && status_slot == 1'(s)) begin
        status_store[s] <= status_word;
      end
    end
  end

  // bank schedule for the next cycle: output read, then writes, then reads
  logic [3:0]     lost;
  logic [OPS-1:0] op_lost;
  logic [OPS-1:0] wants_read;
  logic [OPS-1:0] wants_write;
  logic [OPS-1:0] grant_read;
  logic [OPS-1:0] grant_write;
  logic [3:0]     claimed;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lost[b] = write_valid && write_bank == 2'(b);
    end

    for (int o = 0; o < OPS; o++) begin
      op_lost[o] = lost[op_bank[o]];
      wants_read[o] = (op_state[o] == OP_WAIT_READ) || (op_state[o] == OP_READ && op_lost[o]);
      wants_write[o] = (op_state[o] == OP_CAPTURE) || (op_state[o] == OP_WAIT_WRITE)
                       || (op_state[o] == OP_WRITE && op_lost[o]);
    end

    claimed = '0;
    if (next_read_active && !next_read_index[9]) begin
      claimed[{next_read_slot, next_read_index[0]}] = 1'b1;
    end

    for (int o = 0; o < OPS; o++) begin
      grant_write[o] = wants_write[o] && !claimed[op_bank[o]];
      if (grant_write[o]) begin
        claimed[op_bank[o]] = 1'b1;
      end
    end

    for (int o = 0; o < OPS; o++) begin
      grant_read[o] = wants_read[o] && !claimed[op_bank[o]];
      if (grant_read[o]) begin
        claimed[op_bank[o]] = 1'b1;
      end
    end
  end

  // advance each operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int o = 0; o < OPS; o++) begin
        op_state[o] <= OP_IDLE;
      end
    end else begin
      for (int o = 0; o < OPS; o++) begin
        if (op_state[o] == OP_IDLE) begin
          if (take && op_free_select[o]) begin
            op_state[o] <= OP_WAIT_READ;
          end
        end else if (op_state[o] == OP_READ && !op_lost[o]) begin
          op_state[o] <= OP_CAPTURE;
        end else if (op_state[o] == OP_WRITE && !op_lost[o]) begin
          op_state[o] <= OP_IDLE;
        end else if (wants_write[o]) begin
          op_state[o] <= grant_write[o] ? OP_WRITE : OP_WAIT_WRITE;
        end else if (wants_read[o]) begin
          op_state[o] <= grant_read[o] ? OP_READ : OP_WAIT_READ;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < OPS; o++) begin
      if (op_state[o] == OP_IDLE && take && op_free_select[o]) begin
        op_bank[o] <= candidate_bank;
        op_addr[o] <= candidate_addr;
        op_mask[o] <= entry_mask[candidate];
      end
      if (op_state[o] == OP_CAPTURE) begin
        op_word[o] <= bank_rdata[op_bank[o]];
      end
    end
  end

  // drive the bank port
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ce[b] = 1'b0;
      bank_we[b] = 1'b0;
      bank_addr[b] = '0;
      bank_wdata[b] = '0;
    end

    if (read_active && !read_index[9]) begin
      bank_ce[{read_slot, read_index[0]}] = 1'b1;
      bank_addr[{read_slot, read_index[0]}] = read_index[8:1];
    end

    for (int o = 0; o < OPS; o++) begin
      if (op_state[o] == OP_READ || op_state[o] == OP_WRITE) begin
        bank_ce[op_bank[o]] = 1'b1;
        bank_addr[op_bank[o]] = op_addr[o];
      end
      if (op_state[o] == OP_WRITE) begin
        bank_we[op_bank[o]] = 1'b1;
        bank_wdata[op_bank[o]] = op_word[o] ^ op_mask[o];
      end
    end
  end

  // send the beat at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
      status_sent <= 1'b0;
      sent_slot <= 1'b0;
    end else begin
      m_axis_tvalid <= send_active;
      m_axis_tuser <= send_active && send_index == '0;
      m_axis_tlast <= send_active && send_index[9];
      status_sent <= send_active && send_index[9];
      sent_slot <= send_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (send_active) begin
      m_axis_tdata <= send_index[9] ? status_store[send_slot] : bank_rdata[{send_slot, send_index[0]}];
    end
  end

  assign sent_word = status_store[sent_slot];

  // The frame spacing keeps the writer off the slot being sent.
  output_read_free: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_active && !read_index[9] && write_valid && write_bank == {read_slot, read_index[0]}));

  // The search starts a row only with room for all its masks.
  for (genvar m = 0; m < SPAN; m++) begin : g_room
    mask_has_entry: assert property (@(posedge clk) disable iff (!rst_n)
      !slice_live[m] || (pick[m] != '0));
  end

endmodule
