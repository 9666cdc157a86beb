// Read queues of the crossbar ingress, against copies that never write a push at one entry during a pop
module read_queue_probe;

  localparam int LANES = 4;
  localparam int DEPTH = 8;
  localparam int WIDTH = 11;

  wire clk = decoder_pool_tb.clk;
  bit  trace = $test$plusargs("read_queue_trace");

  // Block that each lane fetches, and the banks' contents, for the trace
  wire [3:0]      block_header = {decoder_pool_tb.dut.u_lane3.u_decoder.block_header,
                                  decoder_pool_tb.dut.u_lane2.u_decoder.block_header,
                                  decoder_pool_tb.dut.u_lane1.u_decoder.block_header,
                                  decoder_pool_tb.dut.u_lane0.u_decoder.block_header};
  wire [3:0][1:0] block_rate = {decoder_pool_tb.dut.u_lane3.u_decoder.block_rate,
                                decoder_pool_tb.dut.u_lane2.u_decoder.block_rate,
                                decoder_pool_tb.dut.u_lane1.u_decoder.block_rate,
                                decoder_pool_tb.dut.u_lane0.u_decoder.block_rate};

  function automatic logic [63:0] bank_word(input logic [10:0] address);
    case (address[10:8])
      3'd0: return decoder_pool_tb.dut.u_bank0.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address[7:0]];
      3'd1: return decoder_pool_tb.dut.u_bank1.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address[7:0]];
      3'd2: return decoder_pool_tb.dut.u_bank2.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address[7:0]];
      3'd3: return decoder_pool_tb.dut.u_bank3.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address[7:0]];
      3'd4: return decoder_pool_tb.dut.u_bank4.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address[7:0]];
      3'd5: return decoder_pool_tb.dut.u_bank5.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address[7:0]];
      3'd6: return decoder_pool_tb.dut.u_bank6.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address[7:0]];
      default: return decoder_pool_tb.dut.u_bank7.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address[7:0]];
    endcase
  endfunction

  // One copy per entry: copy m drops the push into entry m when a pop meets it at count m + 1, and
  // shifts entry m + 1 down instead, as the mutant "push && i + 1 == count stuck at 0" does at i = m.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    wire             push = decoder_pool_tb.dut.g_lane[l].u_ingress.u_read_queue.push;
    wire             pop = decoder_pool_tb.dut.g_lane[l].u_ingress.u_read_queue.pop;
    wire [WIDTH-1:0] push_data = decoder_pool_tb.dut.g_lane[l].u_ingress.u_read_queue.push_data;
    wire [3:0]       count = decoder_pool_tb.dut.g_lane[l].u_ingress.u_read_queue.count;

    logic [WIDTH-1:0] entries [DEPTH];
    logic [WIDTH-1:0] copy [DEPTH][DEPTH];
    bit               started = 1'b0;
    int               most = 0;
    int               events [DEPTH];
    int               changed_at_event [DEPTH];
    int               live_differences [DEPTH];
    int               head_differences [DEPTH];
    logic [WIDTH-1:0] kept;

    always_comb
      for (int i = 0; i < DEPTH; i++)
        entries[i] = decoder_pool_tb.dut.g_lane[l].u_ingress.u_read_queue.entries[i];

    initial
      for (int m = 0; m < DEPTH; m++) begin
        events[m] = 0;
        changed_at_event[m] = 0;
        live_differences[m] = 0;
        head_differences[m] = 0;
      end

    always @(posedge clk) begin
      // Copies start from the queue's own power-up contents
      if (!started) begin
        for (int m = 0; m < DEPTH; m++)
          for (int i = 0; i < DEPTH; i++)
            copy[m][i] = entries[i];
        started = 1'b1;
      end

      if (int'(count) > most)
        most = int'(count);

      // Compare the entries in use, as they stand before this edge
      for (int m = 0; m < DEPTH; m++) begin
        for (int i = 0; i < DEPTH; i++)
          if (i < int'(count) && copy[m][i] !== entries[i]) begin
            live_differences[m]++;
            if (i == 0)
              head_differences[m]++;
            break;
          end
      end

      // Same update as the queue, with entry m's push left out
      for (int m = 0; m < DEPTH; m++) begin
        if (pop && push && int'(count) == m + 1) begin
          events[m]++;
          kept = copy[m][m < DEPTH - 1 ? m + 1 : m];
          if (kept !== push_data) begin
            changed_at_event[m]++;
            if (trace)
              $display("READ_QUEUE_EVENT %0t lane %0d entry %0d: push bank %0d row %02h (word %016h), the copy reads bank %0d row %02h (word %016h) instead, block header %0d rate %0d, queue %p",
                       $realtime, l, m, push_data[10:8], push_data[7:0], bank_word(push_data),
                       kept[10:8], kept[7:0], bank_word(kept),
                       block_header[l], block_rate[l], entries);
          end
        end
        for (int i = 0; i < DEPTH; i++) begin
          if (pop) begin
            if (push && int'(count) == i + 1 && i != m)
              copy[m][i] = push_data;
            else if (i < DEPTH - 1)
              copy[m][i] = copy[m][i + 1];
          end else if (push && int'(count) == i) begin
            copy[m][i] = push_data;
          end
        end
      end
    end

    final begin
      $display("READ_QUEUE lane %0d: at most %0d reads held", l, most);
      for (int m = 0; m < DEPTH; m++)
        $display("READ_QUEUE lane %0d entry %0d: %0d pushes during a pop at count %0d, %0d of them take another value, %0d cycles with a used entry different, %0d with the head different",
                 l, m, events[m], m + 1, changed_at_event[m], live_differences[m], head_differences[m]);
    end
  end

endmodule
