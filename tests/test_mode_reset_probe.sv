// Reset pulse in test mode between two clk edges, applied to the pool bench's design from a second top
module test_mode_reset_probe;

  localparam int SWEEP_CYCLES = 256;

  wire clk = decoder_pool_tb.clk;
  wire out_valid = decoder_pool_tb.dut.out_valid;
  wire [3:0] lane_done_valid = decoder_pool_tb.dut.lane_done_valid;
  wire [3:0] lane_pkt_valid = {decoder_pool_tb.dut.u_lane3.pkt_valid, decoder_pool_tb.dut.u_lane2.pkt_valid,
                               decoder_pool_tb.dut.u_lane1.pkt_valid, decoder_pool_tb.dut.u_lane0.pkt_valid};
  wire read_head = decoder_pool_tb.dut.g_lane[0].u_ingress.u_read_queue.head_valid;

  real clk_period = 7.142;
  int pulse_cycle = -1;
  int cycle = 0;
  int edges_after = -1;
  int valid_after = 0;
  logic [3:0] done_at_pulse;
  logic [3:0] pkt_at_pulse;
  logic head_at_pulse;

  always @(posedge clk) begin
    cycle++;
    if (edges_after >= 0 && edges_after < SWEEP_CYCLES) begin
      if (out_valid)
        valid_after++;
      edges_after++;
      if (edges_after == SWEEP_CYCLES)
        $display("PROBE pulse %0d: lane done valid %b, lane pkt valid %b, lane 0 read head %b, out_valid in %0d of %0d cycles after it",
                 pulse_cycle, done_at_pulse, pkt_at_pulse, head_at_pulse, valid_after, SWEEP_CYCLES);
    end
  end

  // test_mode rises a cycle ahead, rst_n is low for a quarter of a period between two edges, and test_mode
  // falls after three more edges, once the synchronizer has filled with ones
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    if ($value$plusargs("pulse_cycle=%d", pulse_cycle)) begin
      wait (cycle == pulse_cycle);
      @(negedge clk);
      force decoder_pool_tb.dut.test_mode = 1'b1;
      @(negedge clk);
      done_at_pulse = lane_done_valid;
      pkt_at_pulse = lane_pkt_valid;
      head_at_pulse = read_head;
      #(clk_period / 8.0);
      force decoder_pool_tb.dut.rst_n = 1'b0;
      #(clk_period / 4.0);
      release decoder_pool_tb.dut.rst_n;
      edges_after = 0;
      repeat (3) @(negedge clk);
      release decoder_pool_tb.dut.test_mode;
    end
  end

endmodule
