// Data bank hazard bench

module hazard_tb;

  localparam int BANKS = 4;
  localparam int WORDS = 256;
  localparam int OPS = 3;
  localparam int PRINT_LIMIT = 40;
  localparam int NONE = -1;

  // codes of op_state_t in the corrector
  localparam int OP_READ = 2;
  localparam int OP_WRITE = 5;

  // The port-level bench drives the block and checks its ports.
  puttyroot_tb bench ();

  // Shadow of the data banks
  // A word is known once the writer has written it. It is pending until the
  // output reads it, and held by an operation from its read to its write-back.
  logic [63:0] shadow [BANKS][WORDS];
  bit          known [BANKS][WORDS];
  bit          pending [BANKS][WORDS];
  int          holder [BANKS][WORDS];

  // reads of the last edge, checked one cycle later
  bit          read_checked [BANKS];
  logic [7:0]  read_address [BANKS];
  logic [63:0] read_expected [BANKS];

  int error_count = 0;
  int writer_writes = 0;
  int output_reads = 0;
  int operation_reads = 0;
  int operation_writes = 0;
  int read_compares = 0;
  int stray_writes = 0;
  int stray_behind_output = 0;
  int stray_behind_operation = 0;
  int changed_reads = 0;
  int bank2_read_beside_write = 0;
  bit started = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= PRINT_LIMIT) begin
      $display("ERROR %0d: %s", bench.cycle, message);
    end
  endfunction

  function automatic string who(int bank, int address);
    return $sformatf("bank %0d word 0x%02h", bank, address);
  endfunction

  // Clear every hold when the core reset takes the operations back to idle
  function automatic void release_all();
    for (int b = 0; b < BANKS; b++) begin
      for (int a = 0; a < WORDS; a++) begin
        holder[b][a] = NONE;
      end
    end
  endfunction

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      for (int a = 0; a < WORDS; a++) begin
        known[b][a] = 1'b0;
        pending[b][a] = 1'b0;
        holder[b][a] = NONE;
      end
      read_checked[b] = 1'b0;
    end
  end

  // Check each bank at the falling edge, where its inputs are steady for the
  // next rising edge and its read data holds the word of the last one.
  always @(negedge bench.clk) begin
    int          op_state [OPS];
    int          op_bank [OPS];
    logic [7:0]  op_addr [OPS];
    logic [63:0] op_mask [OPS];
    bit          writer_owns;
    bit          output_reads_bank;
    int          reader;
    int          writer_op;
    int          address;
    bit          other_write;

    // start after the first core reset
    if (bench.dut.core_rst_n === 1'b0) begin
      started = 1'b1;
    end

    if (started) begin
      // compare the words read on the last edge
      for (int b = 0; b < BANKS; b++) begin
        if (read_checked[b]) begin
          read_compares++;
          if (bench.dut.bank_rdata[b] !== read_expected[b]) begin
            changed_reads++;
            fail($sformatf("%s read back %016h, expected %016h, differing bits %016h",
                           who(b, read_address[b]), bench.dut.bank_rdata[b], read_expected[b],
                           bench.dut.bank_rdata[b] ^ read_expected[b]));
          end
        end
        read_checked[b] = 1'b0;
      end

      // take the operations
      other_write = 1'b0;
      for (int o = 0; o < OPS; o++) begin
        op_state[o] = int'(bench.dut.u_corrector.op_state[o]);
        op_bank[o] = int'(bench.dut.u_corrector.op_bank[o]);
        op_addr[o] = bench.dut.u_corrector.op_addr[o];
        op_mask[o] = bench.dut.u_corrector.op_mask[o];
        if (op_state[o] == OP_WRITE && op_bank[o] != 2) begin
          other_write = 1'b1;
        end
      end

      for (int b = 0; b < BANKS; b++) begin
        writer_owns = bench.dut.write_valid === 1'b1 && bench.dut.write_bank == 2'(b);
        output_reads_bank = bench.dut.u_corrector.read_active === 1'b1
                            && bench.dut.u_corrector.read_index[9] === 1'b0
                            && {bench.dut.u_corrector.read_slot, bench.dut.u_corrector.read_index[0]} == 2'(b);
        reader = NONE;
        writer_op = NONE;
        for (int o = 0; o < OPS; o++) begin
          if (op_bank[o] == b && op_state[o] == OP_READ) begin
            reader = o;
          end
          if (op_bank[o] == b && op_state[o] == OP_WRITE) begin
            writer_op = o;
          end
        end

        if (bench.dut.bank_ce[b] === 1'b1) begin
          address = int'(bench.dut.bank_addr[b]);

          // count the cycles in which the mutant of the write enable would act
          if (b == 2 && writer_op == NONE && !writer_owns && other_write) begin
            bank2_read_beside_write++;
          end

          if (writer_owns) begin
            // writer: a new frame's word, and an operation's read or write is lost
            writer_writes++;
            if (bench.dut.bank_we[b] !== 1'b1 || bench.dut.write_addr != 8'(address)) begin
              fail($sformatf("bank %0d: the writer's word 0x%02h does not reach the bank", b, bench.dut.write_addr));
            end
            if (holder[b][address] != NONE) begin
              fail($sformatf("%s: the writer overwrites it while operation %0d holds it",
                             who(b, address), holder[b][address]));
            end
            shadow[b][address] = bench.dut.bank_wdata[b];
            known[b][address] = 1'b1;
            pending[b][address] = 1'b1;
          end else begin
            // a read returns the old word, checked on the next falling edge
            if ((output_reads_bank || reader != NONE) && known[b][address]) begin
              read_checked[b] = 1'b1;
              read_address[b] = 8'(address);
              read_expected[b] = shadow[b][address];
            end

            if (output_reads_bank) begin
              // output read
              output_reads++;
              if (!known[b][address] || !pending[b][address]) begin
                fail($sformatf("%s: the output reads it, but the writer has not written it since it was last sent", who(b, address)));
              end
              if (holder[b][address] != NONE) begin
                fail($sformatf("%s: the output reads it while operation %0d holds its correction",
                               who(b, address), holder[b][address]));
              end
              pending[b][address] = 1'b0;
            end else if (reader != NONE) begin
              // operation read
              operation_reads++;
              if (op_addr[reader] != 8'(address)) begin
                fail($sformatf("bank %0d: operation %0d reads 0x%02h, but the bank has 0x%02h",
                               b, reader, op_addr[reader], address));
              end else if (!known[b][address]) begin
                fail($sformatf("%s: operation %0d reads a word that the writer never wrote", who(b, address), reader));
              end else if (!pending[b][address]) begin
                fail($sformatf("%s: operation %0d reads it after the output has sent it", who(b, address), reader));
              end else if (holder[b][address] != NONE) begin
                fail($sformatf("%s: operation %0d reads it while operation %0d holds it",
                               who(b, address), reader, holder[b][address]));
              end else begin
                holder[b][address] = reader;
              end
            end

            if (writer_op != NONE) begin
              // write-back of the operation's own word with its mask
              operation_writes++;
              if (output_reads_bank || reader != NONE) begin
                fail($sformatf("bank %0d: operation %0d writes while the bank is also read", b, writer_op));
              end
              if (op_addr[writer_op] != 8'(address)) begin
                fail($sformatf("bank %0d: operation %0d writes 0x%02h, but the bank has 0x%02h",
                               b, writer_op, op_addr[writer_op], address));
              end else if (holder[b][address] != writer_op) begin
                fail($sformatf("%s: operation %0d writes it back without having read it",
                               who(b, address), writer_op));
              end else if (bench.dut.bank_we[b] !== 1'b1
                           || bench.dut.bank_wdata[b] !== (shadow[b][address] ^ op_mask[writer_op])) begin
                fail($sformatf("%s: operation %0d writes %016h, expected %016h with mask %016h",
                               who(b, address), writer_op, bench.dut.bank_wdata[b],
                               shadow[b][address] ^ op_mask[writer_op], op_mask[writer_op]));
              end else begin
                shadow[b][address] = bench.dut.bank_wdata[b];
              end
              holder[b][address] = NONE;
            end else if (bench.dut.bank_we[b] !== 1'b0) begin
              // The word keeps its shadow value, so a later read of it fails too.
              stray_writes++;
              if (output_reads_bank) begin
                stray_behind_output++;
              end else if (reader != NONE) begin
                stray_behind_operation++;
              end
              fail($sformatf("%s written with %016h by neither the writer nor its operation (read by %s)",
                             who(b, address), bench.dut.bank_wdata[b],
                             output_reads_bank ? "the output" : reader != NONE ? $sformatf("operation %0d", reader) : "nothing"));
            end

            if (!output_reads_bank && reader == NONE && writer_op == NONE) begin
              fail($sformatf("%s: the bank is enabled with no reader or writer", who(b, address)));
            end
          end
        end
      end

      // The next rising edge returns every operation to idle.
      if (bench.dut.core_rst_n === 1'b0) begin
        release_all();
      end
    end
  end

  // Report the counts and the verdict after the port-level bench ends
  final begin
    $display("hazard: %0d writer writes, %0d output reads, %0d operation reads, %0d write-backs, %0d read words compared",
             writer_writes, output_reads, operation_reads, operation_writes, read_compares);
    $display("hazard: %0d cycles read bank 2 while another bank takes a write-back", bank2_read_beside_write);
    $display("hazard: %0d writes by neither the writer nor an operation (%0d behind an output read, %0d behind an operation's read), %0d reads of a changed word",
             stray_writes, stray_behind_output, stray_behind_operation, changed_reads);
    if (operation_writes == 0) begin
      fail("no write-back was seen, so the run checks no correction");
    end
    if (error_count != 0 || bench.error_count != 0) begin
      $display("hazard: %0d errors here, %0d in the port-level bench", error_count, bench.error_count);
      $display("BENCH FAIL");
      $error("hazard bench failed");
    end else begin
      $display("BENCH PASS");
    end
  end

endmodule
