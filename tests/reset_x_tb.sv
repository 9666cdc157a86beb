// Four-state run from an all-X start: no control output may be unknown once the resets have acted
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int RESET_CYCLES = 10;
  localparam int SETTLE_EDGES = 2;
  localparam int SWEEP_WAIT = 300;
  localparam int SYMBOLS = 8;
  localparam int BEATS = 64;
  localparam int DRAIN_CYCLES = 600;
  localparam int RUN_LIMIT = 20000;

  // Clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #3.571 clk = ~clk;

  initial begin
    #(3.3);
    forever #20.0 reg_clk = ~reg_clk;
  end

  // Resets start unknown, like every register, and fall shortly after
  logic rst_n;
  logic reg_rst_n;

  // Design under test
  logic              bin_valid     [LANES] = '{default: 1'b0};
  logic [31:0]       bin_magnitude [LANES] = '{default: 32'd0};
  logic              bin_first     [LANES] = '{default: 1'b0};
  logic [6:0]        bin_context   [LANES] = '{default: 7'd0};
  logic [3:0]        bin_sf        [LANES] = '{default: 4'd7};
  logic [1:0]        bin_rate      [LANES] = '{default: 2'd0};
  logic              bin_header    [LANES] = '{default: 1'b0};
  wire  [LANES-1:0]  bin_ready;
  logic              out_ready = 1'b1;
  wire               out_valid;
  wire  [31:0]       out_data;
  wire  [6:0]        out_context;
  wire               out_last;
  wire               out_crc_ok;
  logic              reg_req = 1'b0;
  logic              reg_write = 1'b0;
  logic [7:0]        reg_address = 8'd0;
  logic [31:0]       reg_write_data = 32'd0;
  wire               reg_ack;
  wire  [31:0]       reg_read_data;
  wire  [19:0]       scan_out;

  decoder_pool dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out),
    .bin0_valid     (bin_valid[0]),
    .bin0_ready     (bin_ready[0]),
    .bin0_magnitude (bin_magnitude[0]),
    .bin0_first     (bin_first[0]),
    .bin0_context   (bin_context[0]),
    .bin0_sf        (bin_sf[0]),
    .bin0_rate      (bin_rate[0]),
    .bin0_header    (bin_header[0]),
    .bin1_valid     (bin_valid[1]),
    .bin1_ready     (bin_ready[1]),
    .bin1_magnitude (bin_magnitude[1]),
    .bin1_first     (bin_first[1]),
    .bin1_context   (bin_context[1]),
    .bin1_sf        (bin_sf[1]),
    .bin1_rate      (bin_rate[1]),
    .bin1_header    (bin_header[1]),
    .bin2_valid     (bin_valid[2]),
    .bin2_ready     (bin_ready[2]),
    .bin2_magnitude (bin_magnitude[2]),
    .bin2_first     (bin_first[2]),
    .bin2_context   (bin_context[2]),
    .bin2_sf        (bin_sf[2]),
    .bin2_rate      (bin_rate[2]),
    .bin2_header    (bin_header[2]),
    .bin3_valid     (bin_valid[3]),
    .bin3_ready     (bin_ready[3]),
    .bin3_magnitude (bin_magnitude[3]),
    .bin3_first     (bin_first[3]),
    .bin3_context   (bin_context[3]),
    .bin3_sf        (bin_sf[3]),
    .bin3_rate      (bin_rate[3]),
    .bin3_header    (bin_header[3]),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_context    (out_context),
    .out_last       (out_last),
    .out_crc_ok     (out_crc_ok),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_ack        (reg_ack),
    .reg_read_data  (reg_read_data)
  );

  // Control outputs under watch
  localparam int WATCHED = 7 + 5 * LANES + 1 + 20;

  wire [WATCHED-1:0] watched = {
    scan_out,
    reg_ack,
    dut.u_lane3.pkt_valid, dut.u_lane3.done_valid, dut.u_lane3.rd_valid, dut.u_lane3.blk_ready, dut.u_lane3.wr_valid,
    dut.u_lane2.pkt_valid, dut.u_lane2.done_valid, dut.u_lane2.rd_valid, dut.u_lane2.blk_ready, dut.u_lane2.wr_valid,
    dut.u_lane1.pkt_valid, dut.u_lane1.done_valid, dut.u_lane1.rd_valid, dut.u_lane1.blk_ready, dut.u_lane1.wr_valid,
    dut.u_lane0.pkt_valid, dut.u_lane0.done_valid, dut.u_lane0.rd_valid, dut.u_lane0.blk_ready, dut.u_lane0.wr_valid,
    out_crc_ok, out_last, out_valid,
    bin_ready
  };

  function automatic string watched_name(int i);
    string lane_fields [5] = '{"wr_valid", "blk_ready", "rd_valid", "done_valid", "pkt_valid"};
    if (i < 4) return $sformatf("bin%0d_ready", i);
    if (i == 4) return "out_valid";
    if (i == 5) return "out_last";
    if (i == 6) return "out_crc_ok";
    if (i < 7 + 5 * LANES) return $sformatf("u_lane%0d.%s", (i - 7) / 5, lane_fields[(i - 7) % 5]);
    if (i == 7 + 5 * LANES) return "reg_ack";
    return $sformatf("scan_out[%0d]", i - 8 - 5 * LANES);
  endfunction

  // Unknown values, sampled at both clocks' falling edges
  bit judging = 1'b0;
  int unknown_samples [WATCHED];
  int first_unknown [WATCHED];
  int samples = 0;
  int clk_cycles = 0;

  initial begin
    for (int i = 0; i < WATCHED; i++) begin
      unknown_samples[i] = 0;
      first_unknown[i] = -1;
    end
  end

  always @(posedge clk) clk_cycles++;

  task automatic judge();
    if (!judging) return;
    samples++;
    for (int i = 0; i < WATCHED; i++) begin
      if ($isunknown(watched[i])) begin
        if (unknown_samples[i] == 0) begin
          first_unknown[i] = clk_cycles;
          $display("unknown: %s is %b in clk cycle %0d", watched_name(i), watched[i], clk_cycles);
        end
        unknown_samples[i]++;
      end
    end
  endtask

  always @(negedge clk) judge();
  always @(negedge reg_clk) judge();

  // Activity, so that a design stuck at constants cannot pass
  int lane_reads [LANES] = '{default: 0};
  int lane_packets [LANES] = '{default: 0};
  int last_words = 0;

  always @(posedge clk) begin
    if (judging) begin
      for (int l = 0; l < LANES; l++) begin
        if (dut.rd_valid[l] === 1'b1 && dut.rd_ready[l] === 1'b1) lane_reads[l]++;
        if (dut.pkt_valid[l] === 1'b1 && dut.pkt_ready[l] === 1'b1) lane_packets[l]++;
      end
      if (out_valid === 1'b1 && out_ready && out_last === 1'b1) last_words++;
    end
  end

  // Traffic
  // Each lane sends one header block of SF7 symbols for a context of its own bank. The magnitudes are random,
  // so most blocks fail their header checksum and end as one zero last word, which is enough traffic here.
  task automatic send_symbol(int lane, int symbol_context);
    for (int beat = 0; beat < BEATS; beat++) begin
      bin_valid[lane] = 1'b1;
      bin_first[lane] = beat == 0;
      bin_context[lane] = 7'(symbol_context);
      bin_sf[lane] = 4'd7;
      bin_rate[lane] = 2'd0;
      bin_header[lane] = 1'b1;
      bin_magnitude[lane] = $urandom;
      do @(posedge clk); while (bin_ready[lane] !== 1'b1);
      @(negedge clk);
    end
    bin_valid[lane] = 1'b0;
  endtask

  // Register access, four phases
  task automatic register_access(logic write, logic [7:0] address, logic [31:0] data, output logic [31:0] value);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_write_data = data;
    do @(negedge reg_clk); while (reg_ack !== 1'b1);
    value = reg_read_data;
    reg_req = 1'b0;
    do @(negedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  // Watchdog
  initial begin
    repeat (2 * RUN_LIMIT) @(posedge clk);
    $fatal(1, "RESET X FAIL: the run did not end within %0d cycles", 2 * RUN_LIMIT);
  end

  // Run
  logic [31:0] identity;
  logic [31:0] unused_value;
  int failures = 0;

  initial begin
    #2.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;

    fork
      repeat (SETTLE_EDGES) @(posedge clk);
      repeat (SETTLE_EDGES) @(posedge reg_clk);
    join
    judging = 1'b1;

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (SWEEP_WAIT) @(negedge clk);

    fork
      for (int l = 0; l < LANES; l++) begin
        fork
          automatic int lane = l;
          for (int s = 0; s < SYMBOLS; s++) send_symbol(lane, lane);
        join_none
      end
      begin
        register_access(1'b0, 8'h00, 32'd0, identity);
        register_access(1'b1, 8'h08, 32'h0000_0005, unused_value);
        register_access(1'b0, 8'h09, 32'd0, unused_value);
      end
    join
    wait fork;

    fork
      wait (last_words >= LANES);
      repeat (RUN_LIMIT) @(negedge clk);
    join_any
    disable fork;
    repeat (DRAIN_CYCLES) @(negedge clk);

    report();
    $finish;
  end

  task automatic report();
    for (int i = 0; i < WATCHED; i++) begin
      if (unknown_samples[i] > 0) begin
        $display("%s unknown in %0d samples, first in clk cycle %0d", watched_name(i), unknown_samples[i],
                 first_unknown[i]);
        failures++;
      end
    end

    for (int l = 0; l < LANES; l++) begin
      $display("lane %0d: %0d reads, %0d payload beats", l, lane_reads[l], lane_packets[l]);
      if (lane_reads[l] == 0 || lane_packets[l] == 0) failures++;
    end
    $display("last words %0d, IDENTITY %08h, %0d samples over %0d clk cycles", last_words, identity, samples,
             clk_cycles);
    if (last_words < LANES || identity !== 32'h434F_5744) failures++;

    if (failures == 0) begin
      $display("RESET X PASS");
    end else begin
      $error("RESET X FAIL: %0d findings", failures);
    end
  endtask

endmodule
