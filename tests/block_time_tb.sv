// Block time of one lane, from descriptor to last decoded nibble and to the block-done beat, for every block format
module block_time_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TRIALS = 4;
  localparam int READ_STAGES = 4;
  localparam int BLOCK_LIMIT = 200;
  localparam int RATES = 4;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.571 clk = ~clk;

  // Lane under test, with an idle bin stream and every ready high
  logic        blk_valid = 1'b0;
  wire         blk_ready;
  logic [6:0]  blk_context = 7'd0;
  logic        blk_half = 1'b0;
  logic [3:0]  blk_sf = 4'd7;
  logic [1:0]  blk_rate = 2'd0;
  logic        blk_header = 1'b0;
  logic [63:0] blk_state = 64'd0;
  wire         rd_valid;
  wire  [2:0]  rd_bank;
  wire  [7:0]  rd_row;
  logic        rd_data_valid = 1'b0;
  logic [63:0] rd_data = 64'd0;
  wire         done_valid;
  wire         done_block;
  wire  [6:0]  done_context;
  wire         done_half;
  wire  [63:0] done_state;
  wire         pkt_valid;
  wire  [31:0] pkt_data;
  wire  [6:0]  pkt_context;
  wire         pkt_word;
  wire         pkt_last;
  wire         pkt_crc_ok;
  wire         pkt_block_end;
  wire         bin_ready;
  wire         wr_valid;
  wire  [63:0] wr_data;
  wire  [3:0]  scan_out;

  decoder_lane dut (
    .clk,
    .rst_n,
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out,
    .bin_valid     (1'b0),
    .bin_ready,
    .bin_magnitude ('0),
    .bin_first     (1'b0),
    .bin_sf        (4'd7),
    .bin_header    (1'b0),
    .wr_valid,
    .wr_ready      (1'b1),
    .wr_data,
    .blk_valid,
    .blk_ready,
    .blk_context,
    .blk_half,
    .blk_sf,
    .blk_rate,
    .blk_header,
    .blk_state,
    .rd_valid,
    .rd_ready      (1'b1),
    .rd_bank,
    .rd_row,
    .rd_data_valid,
    .rd_data,
    .done_valid,
    .done_ready    (1'b1),
    .done_block,
    .done_context,
    .done_half,
    .done_state,
    .pkt_valid,
    .pkt_ready     (1'b1),
    .pkt_data,
    .pkt_context,
    .pkt_word,
    .pkt_last,
    .pkt_crc_ok,
    .pkt_block_end
  );

  // Banks
  // A request taken at edge h stands for the crossbar ingress register, and the word is loaded into
  // rd_data_valid and rd_data at edge h + 4, like the hub's return register. The lane's input
  // register takes it at h + 5, six edges after the lane loaded the request.
  logic [63:0] bank_word [bit [10:0]];
  logic        stage_valid [READ_STAGES];
  logic [63:0] stage_data [READ_STAGES];

  always @(posedge clk) begin
    stage_valid[0] <= rd_valid;
    stage_data[0] <= bank_word.exists({rd_bank, rd_row}) ? bank_word[{rd_bank, rd_row}] : 64'hx;
    for (int s = 1; s < READ_STAGES; s++) begin
      stage_valid[s] <= stage_valid[s - 1];
      stage_data[s] <= stage_data[s - 1];
    end
    rd_data_valid <= stage_valid[READ_STAGES - 1];
    rd_data <= stage_data[READ_STAGES - 1];
  end

  // Block coding, as a transmitter for the pool would send it
  function automatic logic [7:0] codeword(input logic [3:0] d, input int rate);
    logic [7:0] c;
    c = '0;
    c[3:0] = d;
    if (rate == 0) begin
      c[4] = ^d;
    end else begin
      c[4] = d[0] ^ d[1] ^ d[2];
      c[5] = d[1] ^ d[2] ^ d[3];
      if (rate >= 2) c[6] = d[0] ^ d[1] ^ d[3];
      if (rate >= 3) c[7] = d[0] ^ d[2] ^ d[3];
    end
    return c;
  endfunction

  function automatic logic [4:0] header_checksum(input logic [3:0] n0, input logic [3:0] n1, input logic [3:0] n2);
    return {n0[3] ^ n0[2] ^ n0[1] ^ n0[0],
            n0[3] ^ n1[3] ^ n1[2] ^ n1[1] ^ n2[0],
            n0[2] ^ n1[3] ^ n1[0] ^ n2[3] ^ n2[1],
            n0[1] ^ n1[2] ^ n1[0] ^ n2[2] ^ n2[1] ^ n2[0],
            n0[0] ^ n1[1] ^ n2[3] ^ n2[2] ^ n2[1] ^ n2[0]};
  endfunction

  // Decoder state with a packet open: the word's fill in carry, zero beyond it
  function automatic logic [63:0] open_state(input int length, input int index, input bit crc_enabled);
    logic [6:0][3:0] carry;
    carry = '0;
    for (int n = 0; n < index % 8; n++) carry[n] = 4'($urandom);
    return {1'b0, carry, 16'($urandom), crc_enabled, 8'(length), 10'(index)};
  endfunction

  // The held last word, waiting for its CRC nibbles
  function automatic logic [63:0] crc_wait_state(input int received);
    return {1'b1, 28'($urandom), 16'($urandom), 1'b1, 4'd0, 4'($urandom), 10'(received)};
  endfunction

  // Current block
  int          case_sf;
  bit          case_header;
  int          case_rate;
  int          case_rows;
  int          case_cols;
  logic [3:0]  sent_nibble [TRIALS][16];
  bit          coded [TRIALS];

  // Fills the block's words and returns its descriptor state. Trials 0 and 1 carry random LLRs, trials 2
  // and 3 coded nibbles with LLRs of the right sign, so that a header opens a packet and payload words leave.
  function automatic logic [63:0] make_block(input int trial, input logic [6:0] packet_context, input bit half);
    logic [7:0]  column_bits [16];
    logic [63:0] word;
    logic [63:0] state;
    int          slot;
    logic [3:0]  nibble [16];

    for (int k = 0; k < case_rows; k++) nibble[k] = 4'($urandom);
    if (case_header) begin
      nibble[0] = trial == 2 ? 4'd0 : 4'd15;
      nibble[1] = trial == 2 ? 4'd1 : 4'd15;
      nibble[2] = {3'd4, trial == 3};
      {nibble[3][0], nibble[4]} = header_checksum(nibble[0], nibble[1], nibble[2]);
      nibble[3][3:1] = 3'd0;
    end
    for (int k = 0; k < case_rows; k++) column_bits[k] = codeword(nibble[k], case_rate);
    sent_nibble[trial] = nibble;
    coded[trial] = trial >= 2;

    for (int i = 0; i < case_cols; i++) begin
      word = '0;
      for (int b = 0; b < case_rows; b++) begin
        if (coded[trial]) begin
          // Kept bit b of column i is bit i of codeword (b + i) mod rows
          slot = (b + i) % case_rows;
          word[5 * b +: 5] = column_bits[slot][i] ? 5'(1 + $urandom_range(14)) : 5'(-1 - $urandom_range(15));
        end else begin
          word[5 * b +: 5] = 5'($urandom);
        end
      end
      bank_word[{packet_context[2:0], packet_context[6:3], half, 3'(i)}] = word;
    end

    case (trial)
      0: state = 64'd0;
      1: state = open_state(1 + $urandom_range(254), 0, 1'b1);
      2: state = case_header ? open_state(200, 17, 1'b0) : open_state(3, 2, 1'b1);
      default: state = case_header ? 64'd0 : crc_wait_state(0);
    endcase
    if (trial == 1) state[9:0] = 10'($urandom_range(2 * int'(state[17:10]) - 1));
    return state;
  endfunction

  // Monitor
  // Each time is counted from the edge that takes the descriptor to the edge that loads the event's
  // register, so a register seen high at edge e was loaded at e - 1.
  int cycle = 0;
  int capture_edge = -1;
  int trial_index = -1;
  int first_word [TRIALS];
  int fetch_done [TRIALS];
  int last_nibble [TRIALS];
  int block_done [TRIALS];
  int capture_at [TRIALS];
  int block_ends [TRIALS];
  int words = 0;
  int faults = 0;
  int nibbles_checked = 0;
  bit word_seen;

  always @(posedge clk) begin
    cycle++;

    if (trial_index >= 0 && capture_edge >= 0) begin
      if (dut.u_decoder.read_valid === 1'b1 && !word_seen) begin
        first_word[trial_index] = cycle - 1 - capture_edge;
        word_seen = 1'b1;
      end
      if (dut.u_decoder.nibble_valid === 1'b1) begin
        if (coded[trial_index]) nibbles_checked++;
        if (coded[trial_index] && dut.u_decoder.nibble !== sent_nibble[trial_index][dut.u_decoder.nibble_index]) begin
          $display("block_time fault: sf %0d nibble %0d decoded %h, sent %h", case_sf, dut.u_decoder.nibble_index,
                   dut.u_decoder.nibble, sent_nibble[trial_index][dut.u_decoder.nibble_index]);
          faults++;
        end
        if (dut.u_decoder.nibble_last === 1'b1) last_nibble[trial_index] = cycle - 1 - capture_edge;
      end
      if (done_valid === 1'b1) begin
        if (done_block === 1'b1) begin
          block_done[trial_index] = cycle - 1 - capture_edge;
        end else begin
          fetch_done[trial_index] = cycle - 1 - capture_edge;
        end
      end
      if (pkt_valid === 1'b1) begin
        if (pkt_word === 1'b1) words++;
        if (pkt_block_end === 1'b1) block_ends[trial_index]++;
      end
    end

    if (blk_valid === 1'b1 && blk_ready === 1'b1) begin
      trial_index++;
      capture_edge = cycle;
      capture_at[trial_index] = cycle;
      word_seen = 1'b0;
      first_word[trial_index] = -1;
      fetch_done[trial_index] = -1;
      last_nibble[trial_index] = -1;
      block_done[trial_index] = -1;
      block_ends[trial_index] = 0;
    end
  end

  // Watchdog
  initial begin
    repeat (100000) @(posedge clk);
    $fatal(1, "block_time fault: the run did not end within 100000 cycles");
  end

  // Descriptors of one block format, back to back, each to its own context
  task automatic run_case(input int sf, input bit header, input int rate);
    logic [63:0] state;
    logic [6:0]  packet_context;
    int          waited;
    int          low [4];
    int          high [4];
    int          interval_low;
    int          interval_high;

    case_sf = sf;
    case_header = header;
    case_rate = header ? 3 : rate;
    case_rows = header ? sf - 2 : sf;
    case_cols = header ? 8 : 5 + rate;
    trial_index = -1;
    capture_edge = -1;
    words = 0;

    for (int t = 0; t < TRIALS; t++) begin
      packet_context = 7'(17 * t + 5 * sf + (header ? 0 : 3 * rate + 1));
      state = make_block(t, packet_context, 1'(t));
      blk_context = packet_context;
      blk_half = 1'(t);
      blk_sf = 4'(sf);
      blk_rate = header ? 2'($urandom) : 2'(rate);
      blk_header = header;
      blk_state = state;
      blk_valid = 1'b1;
      do @(posedge clk); while (blk_ready !== 1'b1);
      @(negedge clk);
      blk_valid = 1'b0;
    end

    // The last block's done and end beats
    waited = 0;
    while (block_done[TRIALS - 1] < 0 || block_ends[TRIALS - 1] == 0) begin
      @(negedge clk);
      waited++;
      if (waited > BLOCK_LIMIT) $fatal(1, "block_time fault: sf %0d header %0d rate %0d did not finish", sf, header, rate);
    end
    repeat (4) @(negedge clk);

    for (int m = 0; m < 4; m++) begin
      low[m] = 1 << 30;
      high[m] = -1;
    end
    interval_low = 1 << 30;
    interval_high = -1;
    for (int t = 0; t < TRIALS; t++) begin
      if (first_word[t] < 0 || fetch_done[t] < 0 || last_nibble[t] < 0 || block_done[t] < 0 || block_ends[t] != 1) begin
        $display("block_time fault: sf %0d header %0d rate %0d trial %0d misses an event", sf, header, rate, t);
        faults++;
      end
      low[0] = first_word[t] < low[0] ? first_word[t] : low[0];
      high[0] = first_word[t] > high[0] ? first_word[t] : high[0];
      low[1] = fetch_done[t] < low[1] ? fetch_done[t] : low[1];
      high[1] = fetch_done[t] > high[1] ? fetch_done[t] : high[1];
      low[2] = last_nibble[t] < low[2] ? last_nibble[t] : low[2];
      high[2] = last_nibble[t] > high[2] ? last_nibble[t] : high[2];
      low[3] = block_done[t] < low[3] ? block_done[t] : low[3];
      high[3] = block_done[t] > high[3] ? block_done[t] : high[3];
      if (t > 0) begin
        interval_low = capture_at[t] - capture_at[t - 1] < interval_low ? capture_at[t] - capture_at[t - 1] : interval_low;
        interval_high = capture_at[t] - capture_at[t - 1] > interval_high ? capture_at[t] - capture_at[t - 1] : interval_high;
      end
    end

    $display("block_time sf %0d %s rate 4/%0d rows %0d cols %0d trials %0d words %0d first_word %0d %0d fetch_done %0d %0d last_nibble %0d %0d block_done %0d %0d interval %0d %0d",
             sf, header ? "header" : "payload", 5 + case_rate, case_rows, case_cols, TRIALS, words, low[0], high[0],
             low[1], high[1], low[2], high[2], low[3], high[3], interval_low, interval_high);
  endtask

  // Run
  initial begin
    int cases;
    cases = 0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    for (int sf = 7; sf <= 12; sf++) begin
      run_case(sf, 1'b1, 3);
      cases++;
      for (int rate = 0; rate < RATES; rate++) begin
        run_case(sf, 1'b0, rate);
        cases++;
      end
    end

    $display("block_time end cases %0d nibbles_checked %0d faults %0d", cases, nibbles_checked, faults);
    $finish;
  end

endmodule
