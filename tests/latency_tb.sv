// Read latency of every lane and bank on the pool's RTL, one read at a time and with four lanes on one bank
module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int BOUND = 7;
  localparam int SWEEP_WAIT = 300;
  localparam int BURST = 8;
  localparam int RETURN_LIMIT = 200;
  localparam int ROWS [3] = '{0, 37, 255};

  // Clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #3.571 clk = ~clk;

  initial begin
    #(3.3);
    forever #20.0 reg_clk = ~reg_clk;
  end

  // Design under test, with idle bin streams and register port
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

  // Read ports of the lanes
  logic [LANES-1:0]      request_valid = '0;
  logic [LANES-1:0][2:0] request_bank = '0;
  logic [LANES-1:0][7:0] request_row = '0;
  wire  [LANES-1:0]      port_valid;
  wire  [LANES-1:0]      port_ready;
  wire  [LANES-1:0]      port_data_valid;
  wire  [LANES-1:0][2:0] port_bank;

  assign port_valid = {dut.u_lane3.rd_valid, dut.u_lane2.rd_valid, dut.u_lane1.rd_valid, dut.u_lane0.rd_valid};
  assign port_ready = {dut.u_lane3.rd_ready, dut.u_lane2.rd_ready, dut.u_lane1.rd_ready, dut.u_lane0.rd_ready};
  assign port_bank = {dut.u_lane3.rd_bank, dut.u_lane2.rd_bank, dut.u_lane1.rd_bank, dut.u_lane0.rd_bank};
  assign port_data_valid = {dut.u_lane3.rd_data_valid, dut.u_lane2.rd_data_valid, dut.u_lane1.rd_data_valid,
                            dut.u_lane0.rd_data_valid};

  // The bench drives each lane's request outputs in place of its request register. The idle lane would
  // take the returned words as a fetch of a block it never got, so its read-data register is held at zero.
  task automatic take_read_ports();
    force dut.u_lane0.rd_valid = request_valid[0];
    force dut.u_lane0.rd_bank = request_bank[0];
    force dut.u_lane0.rd_row = request_row[0];
    force dut.u_lane0.u_decoder.read_valid = 1'b0;
    force dut.u_lane1.rd_valid = request_valid[1];
    force dut.u_lane1.rd_bank = request_bank[1];
    force dut.u_lane1.rd_row = request_row[1];
    force dut.u_lane1.u_decoder.read_valid = 1'b0;
    force dut.u_lane2.rd_valid = request_valid[2];
    force dut.u_lane2.rd_bank = request_bank[2];
    force dut.u_lane2.rd_row = request_row[2];
    force dut.u_lane2.u_decoder.read_valid = 1'b0;
    force dut.u_lane3.rd_valid = request_valid[3];
    force dut.u_lane3.rd_bank = request_bank[3];
    force dut.u_lane3.rd_row = request_row[3];
    force dut.u_lane3.u_decoder.read_valid = 1'b0;
  endtask

  // Latency monitor
  // A request counts from the edge that would load it into the lane's request register (edge 0), which is the
  // edge before the one that sees rd_valid and rd_ready, unless the port was not ready. It ends at the edge
  // that loads rd_data_valid into the lane's input register. Words return in request order.
  bit contended = 1'b0;
  int cycle = 0;
  int presented [LANES] = '{default: 0};
  int issued [LANES][$];
  int issued_bank [LANES][$];
  int uncontended_worst [LANES][BANKS];
  int contended_worst [LANES][BANKS];
  int uncontended_reads [LANES][BANKS];
  int contended_reads [LANES][BANKS];
  int stray_returns = 0;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < BANKS; b++) begin
        uncontended_worst[l][b] = -1;
        contended_worst[l][b] = -1;
        uncontended_reads[l][b] = 0;
        contended_reads[l][b] = 0;
      end
    end
  end

  always @(posedge clk) begin
    cycle++;
    for (int l = 0; l < LANES; l++) begin
      if (port_data_valid[l] === 1'b1) begin
        if (issued[l].size() == 0) begin
          stray_returns++;
        end else begin
          automatic int latency = cycle - issued[l].pop_front();
          automatic int bank = issued_bank[l].pop_front();
          if (contended) begin
            contended_reads[l][bank]++;
            if (latency > contended_worst[l][bank]) contended_worst[l][bank] = latency;
          end else begin
            uncontended_reads[l][bank]++;
            if (latency > uncontended_worst[l][bank]) uncontended_worst[l][bank] = latency;
          end
        end
      end
      if (port_valid[l] === 1'b1 && port_ready[l] === 1'b1) begin
        issued[l].push_back(presented[l]);
        issued_bank[l].push_back(int'(port_bank[l]));
      end
    end
  end

  // Requests
  task automatic issue_reads(int lane, int bank, int first_row, int count);
    for (int i = 0; i < count; i++) begin
      request_valid[lane] = 1'b1;
      request_bank[lane] = 3'(bank);
      request_row[lane] = 8'(first_row + i);
      presented[lane] = cycle;
      do @(posedge clk); while (port_ready[lane] !== 1'b1);
      @(negedge clk);
    end
    request_valid[lane] = 1'b0;
  endtask

  task automatic wait_returns();
    int waited = 0;
    while ((issued[0].size() + issued[1].size() + issued[2].size() + issued[3].size()) > 0) begin
      @(negedge clk);
      waited++;
      if (waited > RETURN_LIMIT) begin
        $fatal(1, "LATENCY FAIL: reads still outstanding after %0d cycles", RETURN_LIMIT);
      end
    end
    repeat (3) @(negedge clk);
  endtask

  // Watchdog
  initial begin
    repeat (2 * 20000) @(posedge clk);
    $fatal(1, "LATENCY FAIL: the run did not end within %0d cycles", 2 * 20000);
  end

  // Run
  initial begin
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (SWEEP_WAIT) @(negedge clk);
    take_read_ports();
    @(negedge clk);

    // One read in flight
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < BANKS; b++) begin
        foreach (ROWS[r]) begin
          issue_reads(l, b, ROWS[r], 1);
          wait_returns();
        end
      end
    end

    // Four lanes fetch a block of BURST words each from one bank, starting together
    contended = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      fork
        issue_reads(0, b, 8 * 0, BURST);
        issue_reads(1, b, 8 * 1, BURST);
        issue_reads(2, b, 8 * 2, BURST);
        issue_reads(3, b, 8 * 3, BURST);
      join
      wait_returns();
    end

    report();
    $finish;
  end

  task automatic report();
    int failures = 0;

    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < BANKS; b++) begin
        $display("latency lane %0d bank %0d uncontended %0d reads %0d worst, contended %0d reads %0d worst", l, b,
                 uncontended_reads[l][b], uncontended_worst[l][b], contended_reads[l][b], contended_worst[l][b]);
        if (uncontended_reads[l][b] == 0 || contended_reads[l][b] == 0) failures++;
        if (uncontended_worst[l][b] > BOUND) failures++;
      end
    end
    if (stray_returns > 0) begin
      $display("%0d words returned without a request", stray_returns);
      failures++;
    end

    if (failures == 0) begin
      $display("LATENCY PASS");
    end else begin
      $error("LATENCY FAIL: %0d findings", failures);
    end
  endtask

endmodule
