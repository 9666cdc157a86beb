// Conditions that the top's control survivors need, counted per lane over a run of the pool bench
module stall_probe;

  localparam int LANES = 4;

  wire clk = decoder_pool_tb.clk;
  wire rst_n = decoder_pool_tb.dut.rst_sync_n;
  wire sweep_busy = decoder_pool_tb.dut.sweep_busy;

  wire [3:0] lane_bin_ready = decoder_pool_tb.dut.lane_bin_ready;
  wire [3:0] lane_bin_valid = decoder_pool_tb.dut.lane_bin_valid;
  wire [3:0] lane_done_valid = decoder_pool_tb.dut.lane_done_valid;
  wire [3:0] lane_done_ready = decoder_pool_tb.dut.lane_done_ready;

  wire [3:0] demapper_stall = {decoder_pool_tb.dut.u_lane3.u_demapper.stall,
                               decoder_pool_tb.dut.u_lane2.u_demapper.stall,
                               decoder_pool_tb.dut.u_lane1.u_demapper.stall,
                               decoder_pool_tb.dut.u_lane0.u_demapper.stall};
  wire [3:0] done_sent = {decoder_pool_tb.dut.u_lane3.u_decoder.done_sent,
                          decoder_pool_tb.dut.u_lane2.u_decoder.done_sent,
                          decoder_pool_tb.dut.u_lane1.u_decoder.done_sent,
                          decoder_pool_tb.dut.u_lane0.u_decoder.done_sent};
  wire [3:0] end_accepted = {decoder_pool_tb.dut.u_lane3.u_decoder.end_accepted,
                             decoder_pool_tb.dut.u_lane2.u_decoder.end_accepted,
                             decoder_pool_tb.dut.u_lane1.u_decoder.end_accepted,
                             decoder_pool_tb.dut.u_lane0.u_decoder.end_accepted};
  wire [3:0] done_accepted = {decoder_pool_tb.dut.u_lane3.u_decoder.block_done_accepted,
                              decoder_pool_tb.dut.u_lane2.u_decoder.block_done_accepted,
                              decoder_pool_tb.dut.u_lane1.u_decoder.block_done_accepted,
                              decoder_pool_tb.dut.u_lane0.u_decoder.block_done_accepted};

  int lane_ready_low   [LANES] = '{default: 0};
  int stalls           [LANES] = '{default: 0};
  int done_held        [LANES] = '{default: 0};
  int end_before_done  [LANES] = '{default: 0};
  int station_full     [LANES] = '{default: 0};
  int grant_meets      [LANES] = '{default: 0};
  int longest_wait     [LANES] = '{default: 0};
  int wait_cycles      [LANES] = '{default: 0};
  int grants_waiting   [LANES] = '{default: 0};
  int words            [LANES] = '{default: 0};
  int grants_queued    [LANES] = '{default: 0};

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    wire [1:0] station_count = decoder_pool_tb.dut.g_lane[l].u_station.u_lane_buffer.count;
    wire       grant_push = decoder_pool_tb.dut.g_lane[l].u_ingress.u_grant_queue.push;
    wire       grant_pop = decoder_pool_tb.dut.g_lane[l].u_ingress.u_grant_queue.pop;
    wire [2:0] grant_count = decoder_pool_tb.dut.g_lane[l].u_ingress.u_grant_queue.count;
    wire       word_valid = decoder_pool_tb.dut.g_lane[l].u_ingress.wr_valid;
    wire       word_ready = decoder_pool_tb.dut.g_lane[l].u_ingress.wr_ready;

    always @(posedge clk) begin
      if (rst_n && !sweep_busy) begin
        if (!lane_bin_ready[l])
          lane_ready_low[l]++;
        if (demapper_stall[l])
          stalls[l]++;
        if (lane_done_valid[l] && !lane_done_ready[l])
          done_held[l]++;
        if (end_accepted[l] && !done_sent[l] && !done_accepted[l])
          end_before_done[l]++;
        if (station_count == 2'd2)
          station_full[l]++;
        if (grant_push && grant_pop)
          grant_meets[l]++;
        if (word_valid && word_ready)
          words[l]++;
        if (grant_count >= 3'd1)
          grants_queued[l]++;
        if (grant_count >= 3'd2)
          grants_waiting[l]++;
        if (word_valid && !word_ready) begin
          wait_cycles[l]++;
          if (wait_cycles[l] > longest_wait[l])
            longest_wait[l] = wait_cycles[l];
        end else begin
          wait_cycles[l] = 0;
        end
      end
    end
  end

  final
    for (int l = 0; l < LANES; l++)
      $display("stall_probe lane %0d: %0d words, %0d cycles with a grant queued, bin_ready low %0d, demapper stalls %0d, done held %0d, end before done %0d, station buffer full %0d, grant push with pop %0d, two grants waiting %0d, longest word wait %0d",
               l, words[l], grants_queued[l], lane_ready_low[l], stalls[l], done_held[l], end_before_done[l], station_full[l], grant_meets[l],
               grants_waiting[l], longest_wait[l]);

endmodule
