// Clock reset cut across the end of a symbol on all four lanes at once, one cut per offset. After each cut
// and the table sweep every lane sends one whole packet of a fresh context, whose words must come out exact
// and alone at the pool's output port.
module reset_cut_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import decoder_pkg::*;

  localparam int LANES = 4;
  localparam int BINS_PER_BEAT = 2;
  localparam int RESET_CYCLES = 6;
  localparam int SWEEP_WAIT = 300;
  localparam int WORD_WAIT = 6000;
  localparam int DRAIN_CYCLES = 300;
  localparam int MAX_LINES = 4096;
  localparam int MAX_PACKET_WORDS = 16;
  localparam real CLK_PERIOD = 7.142;

  typedef struct packed {
    logic [3:0]  lane;
    logic [3:0]  kind;
    logic [7:0]  gap;
    logic [6:0]  packet_context;
    logic [3:0]  sf;
    logic [1:0]  rate;
    logic        header;
    logic [1:0]  unused_tag;
    logic [11:0] peak_bin;
    logic [15:0] peak;
    logic [15:0] noise;
    logic [3:0]  interferer_shift;
    logic [11:0] interferer_bin;
    logic [3:0]  unused_bin;
    logic [31:0] seed;
  } symbol_t;

  typedef struct packed {
    logic [3:0]  group;
    logic [3:0]  unused_group;
    logic [7:0]  packet_context;
    logic [5:0]  unused_flags;
    logic        last;
    logic        crc_ok;
    logic [7:0]  unused_data;
    logic [31:0] data;
  } word_t;

  // Run settings: the case whose packets are sent, the context that lane 0 sends (lane l sends the next l),
  // and the cut offsets in clk cycles after lane 0's first beat of the symbol that is cut
  string case_name = "phy_packets";
  int context_base = 48;
  int offset_first = 48;
  int offset_last = 96;

  // Clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(3.3);
    forever #20.0 reg_clk = ~reg_clk;
  end

  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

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
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_address    (8'd0),
    .reg_write_data (32'd0),
    .reg_ack        (reg_ack),
    .reg_read_data  (reg_read_data)
  );

  // The one look inside: whether a lane's demapper was forming a word at the cut, so that the run can show
  // that its offsets reached that cycle on every lane. The verdict on each cut is taken at the ports alone.
  wire [LANES-1:0] forming_word = {dut.u_lane3.u_demapper.finishing, dut.u_lane2.u_demapper.finishing,
                                   dut.u_lane1.u_demapper.finishing, dut.u_lane0.u_demapper.finishing};

  // Case files
  logic [127:0] symbol_memory [MAX_LINES];
  logic [63:0]  expected_memory [MAX_LINES];
  int           packet_symbols [LANES][$];
  word_t        packet_words [LANES][$];

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [15:0] bin_value(input symbol_t symbol, input int bin, input logic [31:0] state);
    logic [31:0] noise;
    noise = ((state >> 16) * {16'd0, symbol.noise}) >> 16;
    if (bin == int'(symbol.peak_bin))
      return symbol.peak;
    if (symbol.interferer_shift != 4'd0 && bin == int'(symbol.interferer_bin))
      return symbol.peak >> symbol.interferer_shift;
    return noise[15:0];
  endfunction

  int failures = 0;

  task automatic fail(input string message);
    $display("RESET CUT FINDING: %s", message);
    failures++;
  endtask

  task automatic read_case();
    symbol_t symbol;
    word_t word;
    int lane;
    bit ended;

    for (int i = 0; i < MAX_LINES; i++) begin
      symbol_memory[i] = 'x;
      expected_memory[i] = 'x;
    end
    $readmemh({"tests/cases/", case_name, "/symbols.hex"}, symbol_memory);
    $readmemh({"tests/cases/", case_name, "/expected.hex"}, expected_memory);

    ended = 1'b0;
    for (int i = 0; i < MAX_LINES && !ended; i++) begin
      if ($isunknown(symbol_memory[i])) begin
        $fatal(1, "RESET CUT FAIL: symbols.hex of %s has no end line", case_name);
      end
      if (&symbol_memory[i]) begin
        ended = 1'b1;
      end else begin
        symbol = symbol_t'(symbol_memory[i]);
        lane = int'(symbol.packet_context) - context_base;
        if (lane >= 0 && lane < LANES) begin
          if (symbol.kind != 4'd0 || symbol.sf < 4'd7 || symbol.sf > 4'd12)
            $fatal(1, "RESET CUT FAIL: symbols.hex line %0d is not a plain symbol", i + 1);
          packet_symbols[lane].push_back(i);
        end
      end
    end
    if (!ended)
      $fatal(1, "RESET CUT FAIL: symbols.hex of %s has no end line", case_name);

    ended = 1'b0;
    for (int i = 0; i < MAX_LINES && !ended; i++) begin
      if ($isunknown(expected_memory[i])) begin
        $fatal(1, "RESET CUT FAIL: expected.hex of %s has no end line", case_name);
      end
      if (&expected_memory[i]) begin
        ended = 1'b1;
      end else begin
        word = word_t'(expected_memory[i]);
        lane = int'(word.packet_context) - context_base;
        if (lane >= 0 && lane < LANES) begin
          if (word.group != 4'd0)
            $fatal(1, "RESET CUT FAIL: expected.hex line %0d is not a group 0 word", i + 1);
          packet_words[lane].push_back(word);
        end
      end
    end

    for (int l = 0; l < LANES; l++) begin
      if (packet_symbols[l].size() == 0 || packet_words[l].size() == 0 || packet_words[l].size() > MAX_PACKET_WORDS)
        $fatal(1, "RESET CUT FAIL: context %0d of %s has %0d symbols and %0d words", context_base + l, case_name,
               packet_symbols[l].size(), packet_words[l].size());
      if (packet_words[l][packet_words[l].size() - 1].last !== 1'b1)
        $fatal(1, "RESET CUT FAIL: context %0d of %s does not end in a last word", context_base + l, case_name);
      $display("context %0d on lane %0d: %0d symbols, %0d words", context_base + l, l, packet_symbols[l].size(),
               packet_words[l].size());
    end
  endtask

  // Beats taken, seen by the drivers at the falling edge after the rising edge that took them
  logic [LANES-1:0] accepted = '0;

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      accepted[l] <= bin_valid[l] && bin_ready[l];
  end

  task automatic idle_lane(input int lane);
    bin_valid[lane] = 1'b0;
    bin_magnitude[lane] = $urandom;
    bin_first[lane] = 1'($urandom);
    bin_context[lane] = 7'($urandom);
    bin_sf[lane] = 4'($urandom);
    bin_rate[lane] = 2'($urandom);
    bin_header[lane] = 1'($urandom);
  endtask

  // Sends one symbol with no gaps. With stop_at_cut it gives up as soon as the cut has fallen, and the beats
  // not yet taken are never sent.
  bit cut_fallen = 1'b0;
  bit lead_started = 1'b0;

  task automatic send_symbol(input int lane, input int line, input bit stop_at_cut);
    symbol_t symbol;
    logic [31:0] state;
    logic [15:0] low_bin;
    logic [15:0] high_bin;
    int beats;

    symbol = symbol_t'(symbol_memory[line]);
    beats = (1 << symbol.sf) / BINS_PER_BEAT;
    state = symbol.seed;
    for (int beat = 0; beat < beats; beat++) begin
      state = xorshift(state);
      low_bin = bin_value(symbol, 2 * beat, state);
      state = xorshift(state);
      high_bin = bin_value(symbol, 2 * beat + 1, state);
      bin_valid[lane] = 1'b1;
      bin_magnitude[lane] = {high_bin, low_bin};
      bin_first[lane] = beat == 0;
      if (beat == 0) begin
        bin_context[lane] = symbol.packet_context;
        bin_sf[lane] = symbol.sf;
        bin_rate[lane] = symbol.rate;
        bin_header[lane] = symbol.header;
      end else begin
        bin_context[lane] = 7'($urandom);
        bin_sf[lane] = 4'($urandom);
        bin_rate[lane] = 2'($urandom);
        bin_header[lane] = 1'($urandom);
      end
      do begin
        @(negedge clk);
        if (stop_at_cut && cut_fallen) begin
          idle_lane(lane);
          return;
        end
      end while (!accepted[lane]);
      if (stop_at_cut && lane == 0 && beat == 0)
        lead_started = 1'b1;
    end
    idle_lane(lane);
  endtask

  // Output words of the present cut, by lane of their context
  bit collecting = 1'b0;
  word_t seen_words [LANES][$];
  int stray_words = 0;

  always @(posedge clk) begin
    word_t word;
    int lane;
    if (out_valid === 1'b1 && out_ready) begin
      word = '0;
      word.packet_context = {1'b0, out_context};
      word.data = out_data;
      word.last = out_last;
      word.crc_ok = out_crc_ok;
      lane = int'(out_context) - context_base;
      if (!collecting || lane < 0 || lane >= LANES) begin
        stray_words++;
        $display("stray word: context %0d, data %08h, last %b, crc_ok %b, %0t", out_context, out_data, out_last,
                 out_crc_ok, $realtime);
      end else begin
        seen_words[lane].push_back(word);
      end
    end
  end

  function automatic bit packets_out();
    for (int l = 0; l < LANES; l++)
      if (seen_words[l].size() < packet_words[l].size())
        return 1'b0;
    return 1'b1;
  endfunction

  // One cut: every lane starts the first symbol of its packet, the reset falls offset cycles after lane 0's
  // first beat was taken, a quarter period after a falling edge, and is held for RESET_CYCLES. After the
  // sweep every lane sends its whole packet.
  int cuts = 0;
  int forming_cuts [LANES] = '{default: 0};

  task automatic run_cut(input int offset);
    logic [LANES-1:0] forming;
    int waited;
    int wrong;

    cut_fallen = 1'b0;
    lead_started = 1'b0;
    stray_words = 0;
    for (int l = 0; l < LANES; l++)
      seen_words[l].delete();

    fork
      for (int l = 0; l < LANES; l++) begin
        fork
          automatic int lane = l;
          send_symbol(lane, packet_symbols[lane][0], 1'b1);
        join_none
      end
      begin
        wait (lead_started);
        repeat (offset - 1) @(negedge clk);
        #(CLK_PERIOD / 4.0);
        forming = forming_word;
        rst_n = 1'b0;
        cut_fallen = 1'b1;
      end
    join
    wait fork;
    for (int l = 0; l < LANES; l++)
      idle_lane(l);

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (SWEEP_WAIT) @(negedge clk);

    collecting = 1'b1;
    fork
      for (int l = 0; l < LANES; l++) begin
        fork
          automatic int lane = l;
          for (int s = 0; s < packet_symbols[lane].size(); s++)
            send_symbol(lane, packet_symbols[lane][s], 1'b0);
        join_none
      end
    join
    wait fork;

    waited = 0;
    while (!packets_out() && waited < WORD_WAIT) begin
      @(negedge clk);
      waited++;
    end
    repeat (DRAIN_CYCLES) @(negedge clk);
    collecting = 1'b0;

    wrong = 0;
    for (int l = 0; l < LANES; l++) begin
      if (forming[l])
        forming_cuts[l]++;
      for (int w = 0; w < packet_words[l].size() || w < seen_words[l].size(); w++) begin
        if (w >= seen_words[l].size()) begin
          fail($sformatf("cut at offset %0d: context %0d word %0d never came (expected %08h last %b crc_ok %b)",
                         offset, context_base + l, w, packet_words[l][w].data, packet_words[l][w].last,
                         packet_words[l][w].crc_ok));
          wrong++;
        end else if (w >= packet_words[l].size()) begin
          fail($sformatf("cut at offset %0d: context %0d word %0d is extra (%08h last %b crc_ok %b)", offset,
                         context_base + l, w, seen_words[l][w].data, seen_words[l][w].last, seen_words[l][w].crc_ok));
          wrong++;
        end else if (seen_words[l][w].data !== packet_words[l][w].data ||
                     seen_words[l][w].last !== packet_words[l][w].last ||
                     (packet_words[l][w].last && seen_words[l][w].crc_ok !== packet_words[l][w].crc_ok)) begin
          fail($sformatf("cut at offset %0d: context %0d word %0d is %08h last %b crc_ok %b, expected %08h last %b crc_ok %b",
                         offset, context_base + l, w, seen_words[l][w].data, seen_words[l][w].last,
                         seen_words[l][w].crc_ok, packet_words[l][w].data, packet_words[l][w].last,
                         packet_words[l][w].crc_ok));
          wrong++;
        end
      end
    end
    if (stray_words > 0)
      fail($sformatf("cut at offset %0d: %0d words of no packet sent after the reset", offset, stray_words));
    $display("cut at offset %0d: forming %b, wrong words %0d, stray words %0d", offset, forming, wrong, stray_words);
    cuts++;
  endtask

  // Run
  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("context_base=%d", context_base));
    void'($value$plusargs("offset_first=%d", offset_first));
    void'($value$plusargs("offset_last=%d", offset_last));
    if (offset_first < 1 || offset_last < offset_first)
      $fatal(1, "RESET CUT FAIL: offsets %0d to %0d", offset_first, offset_last);
    read_case();
    for (int l = 0; l < LANES; l++)
      idle_lane(l);

    #0.5;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (SWEEP_WAIT) @(negedge clk);

    for (int offset = offset_first; offset <= offset_last; offset++)
      run_cut(offset);

    for (int l = 0; l < LANES; l++) begin
      $display("lane %0d: demapper forming a word at %0d of %0d cuts", l, forming_cuts[l], cuts);
      if (forming_cuts[l] == 0)
        fail($sformatf("no cut fell while lane %0d's demapper was forming a word", l));
    end
    $display("cuts %0d, offsets %0d to %0d, findings %0d", cuts, offset_first, offset_last, failures);
    if (failures == 0)
      $display("RESET CUT PASS");
    else
      $error("RESET CUT FAIL: %0d findings", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #1.0;
    #(CLK_PERIOD * 4000.0 * (offset_last - offset_first + 2) + CLK_PERIOD * 10000.0);
    $fatal(1, "RESET CUT FAIL: the run did not end in time");
  end

endmodule
