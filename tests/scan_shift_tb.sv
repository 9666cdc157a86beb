// Scan shift through every chain of the assembled netlists
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 20;
  localparam int WINDOW = 2048;
  localparam int PATTERN_CYCLES = WINDOW + 64;
  localparam int CYCLES = 3 * WINDOW + PATTERN_CYCLES + 1;
  localparam real PERIOD_NS = 40.0;

  // Clocks at the shift rate
  // Both clocks come from one source here, so chain 19 shifts on the same edges as the others.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(PERIOD_NS / 2.0) begin
    clk = ~clk;
    reg_clk = ~reg_clk;
  end

  // Design under test
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  decoder_pool dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .reg_clk        (reg_clk),
    .reg_rst_n      (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bin0_valid     (1'b0),
    .bin0_ready     (),
    .bin0_magnitude (32'd0),
    .bin0_first     (1'b0),
    .bin0_context   (7'd0),
    .bin0_sf        (4'd0),
    .bin0_rate      (2'd0),
    .bin0_header    (1'b0),
    .bin1_valid     (1'b0),
    .bin1_ready     (),
    .bin1_magnitude (32'd0),
    .bin1_first     (1'b0),
    .bin1_context   (7'd0),
    .bin1_sf        (4'd0),
    .bin1_rate      (2'd0),
    .bin1_header    (1'b0),
    .bin2_valid     (1'b0),
    .bin2_ready     (),
    .bin2_magnitude (32'd0),
    .bin2_first     (1'b0),
    .bin2_context   (7'd0),
    .bin2_sf        (4'd0),
    .bin2_rate      (2'd0),
    .bin2_header    (1'b0),
    .bin3_valid     (1'b0),
    .bin3_ready     (),
    .bin3_magnitude (32'd0),
    .bin3_first     (1'b0),
    .bin3_context   (7'd0),
    .bin3_sf        (4'd0),
    .bin3_rate      (2'd0),
    .bin3_header    (1'b0),
    .out_valid      (),
    .out_ready      (1'b1),
    .out_data       (),
    .out_context    (),
    .out_last       (),
    .out_crc_ok     (),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_address    (8'd0),
    .reg_write_data (32'd0),
    .reg_ack        (),
    .reg_read_data  ()
  );

  // Stimulus
  // Zeros fill every chain, a single one walks through, and then 0011 repeats.
  localparam int ONE_AT = WINDOW;
  localparam int PATTERN_AT = 2 * WINDOW;

  function automatic logic stimulus(int cycle);
    if (cycle == ONE_AT) begin
      return 1'b1;
    end
    if (cycle >= PATTERN_AT && cycle < PATTERN_AT + PATTERN_CYCLES) begin
      return (cycle - PATTERN_AT) % 4 >= 2;
    end
    return 1'b0;
  endfunction

  // Shift and record
  // scan_out is sampled at each falling edge before the next bit is applied, so a bit applied in cycle k of
  // a chain of length L is seen in cycle k + L.
  logic [CYCLES-1:0] seen [CHAINS];

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        seen[i][cycle] = scan_out[i];
      end
      scan_in = {CHAINS{stimulus(cycle)}};
    end
    check_chains();
    $finish;
  end

  // Lengths and patterns
  task automatic check_chains();
    int failures = 0;

    for (int i = 0; i < CHAINS; i++) begin
      int length = -1;
      int mismatches = 0;
      int first_mismatch = -1;

      for (int cycle = ONE_AT + 1; cycle < ONE_AT + WINDOW && length < 0; cycle++) begin
        if (seen[i][cycle] === 1'b1) begin
          length = cycle - ONE_AT;
        end
      end

      if (length < 0) begin
        $display("chain %0d no one within %0d cycles", i, WINDOW);
        failures++;
        continue;
      end

      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if (seen[i][cycle] !== stimulus(cycle - length)) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = cycle;
          end
        end
      end

      if (mismatches == 0) begin
        $display("chain %0d length %0d intact", i, length);
      end else begin
        $display("chain %0d length %0d broken: %0d bits differ, first in cycle %0d (saw %b)", i, length,
                 mismatches, first_mismatch, seen[i][first_mismatch]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d chains", failures);
    end
  endtask

endmodule
