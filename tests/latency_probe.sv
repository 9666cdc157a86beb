// Read latency at the lanes' ports while the top-level testbench runs its own traffic
module latency_probe;

  localparam int LANES = 4;
  localparam int BANKS = 8;

  wire                   clk = decoder_pool_tb.clk;
  wire [LANES-1:0]       port_valid = {decoder_pool_tb.dut.u_lane3.rd_valid, decoder_pool_tb.dut.u_lane2.rd_valid,
                                       decoder_pool_tb.dut.u_lane1.rd_valid, decoder_pool_tb.dut.u_lane0.rd_valid};
  wire [LANES-1:0]       port_ready = {decoder_pool_tb.dut.u_lane3.rd_ready, decoder_pool_tb.dut.u_lane2.rd_ready,
                                       decoder_pool_tb.dut.u_lane1.rd_ready, decoder_pool_tb.dut.u_lane0.rd_ready};
  wire [LANES-1:0][2:0]  port_bank = {decoder_pool_tb.dut.u_lane3.rd_bank, decoder_pool_tb.dut.u_lane2.rd_bank,
                                      decoder_pool_tb.dut.u_lane1.rd_bank, decoder_pool_tb.dut.u_lane0.rd_bank};
  wire [LANES-1:0]       port_data_valid = {decoder_pool_tb.dut.u_lane3.rd_data_valid,
                                            decoder_pool_tb.dut.u_lane2.rd_data_valid,
                                            decoder_pool_tb.dut.u_lane1.rd_data_valid,
                                            decoder_pool_tb.dut.u_lane0.rd_data_valid};
  wire                   rst_n = decoder_pool_tb.rst_n;

  // Request register loads
  // A request that is new at an edge was loaded at the edge before, and one that waits for rd_ready keeps
  // its load edge. A clk reset empties the pipeline, so the bookkeeping starts again.
  int cycle = 0;
  int loaded [LANES];
  bit waiting [LANES] = '{default: 1'b0};
  int issued [LANES][$];
  int issued_bank [LANES][$];
  int reads [LANES][BANKS];
  int worst [LANES][BANKS];
  int best = 1 << 30;
  int stray_returns = 0;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < BANKS; b++) begin
        reads[l][b] = 0;
        worst[l][b] = -1;
      end
    end
  end

  always @(posedge clk) begin
    cycle++;
    for (int l = 0; l < LANES; l++) begin
      if (rst_n !== 1'b1) begin
        issued[l].delete();
        issued_bank[l].delete();
        waiting[l] = 1'b0;
        continue;
      end

      if (port_data_valid[l] === 1'b1) begin
        if (issued[l].size() == 0) begin
          stray_returns++;
        end else begin
          automatic int latency = cycle - issued[l].pop_front();
          automatic int bank = issued_bank[l].pop_front();
          reads[l][bank]++;
          if (latency > worst[l][bank]) worst[l][bank] = latency;
          if (latency < best) best = latency;
        end
      end

      if (port_valid[l] === 1'b1) begin
        if (!waiting[l]) loaded[l] = cycle - 1;
        if (port_ready[l] === 1'b1) begin
          issued[l].push_back(loaded[l]);
          issued_bank[l].push_back(int'(port_bank[l]));
          waiting[l] = 1'b0;
        end else begin
          waiting[l] = 1'b1;
        end
      end else begin
        waiting[l] = 1'b0;
      end
    end
  end

  final begin
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < BANKS; b++) begin
        $display("traffic lane %0d bank %0d reads %0d worst %0d", l, b, reads[l][b], worst[l][b]);
      end
    end
    $display("traffic best %0d, %0d words returned without a request", best, stray_returns);
  end

endmodule
