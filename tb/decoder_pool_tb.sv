// Self-checking top-level testbench of the decoder pool
module decoder_pool_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int CONTEXTS = 128;
  localparam int BINS_PER_BEAT = 2;
  localparam int MAX_SYMBOLS = 32768;
  localparam int MAX_WORDS = 65536;
  localparam int MAX_CHECKS = 1024;

  localparam int KIND_SYMBOL = 0;
  localparam int KIND_ILLEGAL = 1;
  localparam int KIND_MARKER = 2;
  localparam int KIND_STRAY = 3;

  localparam logic [7:0] REG_IDENTITY = 8'h00;
  localparam logic [7:0] REG_PACKETS_GOOD = 8'h02;
  localparam logic [7:0] REG_PACKETS_FAILED = 8'h03;
  localparam logic [7:0] REG_ILLEGAL_TAGS = 8'h04;
  localparam logic [7:0] REG_DISCARDED_SYMBOLS = 8'h05;
  localparam logic [7:0] REG_TABLE_ADDRESS = 8'h08;
  localparam logic [7:0] REG_TABLE_DATA = 8'h09;
  localparam logic [31:0] IDENTITY_VALUE = 32'h434F_5744;

  localparam int SWEEP_CYCLES = 256;
  localparam int DRAIN_CYCLES = 15000;
  localparam int QUIET_CYCLES = 500;
  localparam int WATCHDOG_CYCLES = 25000;
  localparam longint RUN_LIMIT_CYCLES = 3000000;
  localparam int REGISTER_TIMEOUT = 200;
  localparam int LONG_STALL_CYCLES = 8000;
  localparam int TABLE_SETTLE_CYCLES = 800;
  localparam int STOP_CYCLES = 2000;
  localparam int QUEUE_ENTRIES = 32;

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

  // Clocks and resets

  real clk_period = 7.142;
  real reg_clk_period = 40.0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // reg_clk starts off phase so that its edges do not line up with clk
  initial begin
    #(3.3);
    forever #(reg_clk_period / 2.0) reg_clk = ~reg_clk;
  end

  // Design under test

  logic        bin_valid     [LANES] = '{default: 1'b0};
  logic [31:0] bin_magnitude [LANES] = '{default: 32'd0};
  logic        bin_first     [LANES] = '{default: 1'b0};
  logic [6:0]  bin_context   [LANES] = '{default: 7'd0};
  logic [3:0]  bin_sf        [LANES] = '{default: 4'd0};
  logic [1:0]  bin_rate      [LANES] = '{default: 2'd0};
  logic        bin_header    [LANES] = '{default: 1'b0};
  wire  [LANES-1:0] bin_ready;

  logic        out_ready = 1'b1;
  wire         out_valid;
  wire  [31:0] out_data;
  wire  [6:0]  out_context;
  wire         out_last;
  wire         out_crc_ok;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_address = 8'd0;
  logic [31:0] reg_write_data = 32'd0;
  wire         reg_ack;
  wire  [31:0] reg_read_data;

  wire  [19:0] scan_out;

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

  // Run settings

  string test_name = "";
  string then_name = "";
  bit    hold_second_case = 1'b0;
  int    source_gap_percent = 0;
  int    stall_percent = 0;
  bit    long_stall_enabled = 1'b0;
  int    seed = 1;

  // Case data

  logic [127:0] symbol_memory   [MAX_SYMBOLS];
  logic [63:0]  expected_memory [MAX_WORDS];
  int           symbol_count = 0;
  int           word_count = 0;
  int           marker_count = 0;
  int           predecessor     [MAX_SYMBOLS];
  bit           symbol_done     [MAX_SYMBOLS];
  int           lane_symbols    [LANES][$];
  int           context_words   [CONTEXTS][$];
  int           context_position [CONTEXTS];
  bit           context_used    [CONTEXTS];
  int           group0_total = 0;
  int           group0_seen = 0;
  logic [127:0] table_memory    [MAX_CHECKS];
  int           table_count = 0;
  int           held_by_check   [MAX_SYMBOLS];
  bit           check_done      [MAX_CHECKS];
  int           second_case_start = -1;
  int           first_case_words = 0;
  int           first_case_total = 0;
  int           first_case_seen = 0;

  // Driver state, set on falling edges and read by the monitors

  bit     traffic_enabled = 1'b0;
  int     lanes_done = 0;
  int     lane_index      [LANES] = '{default: 0};
  bit     lane_first_beat [LANES] = '{default: 1'b0};
  bit     lane_last_beat  [LANES] = '{default: 1'b0};
  bit     marker_reached = 1'b0;
  bit     reg_reset_released = 1'b0;
  bit     clk_reset_released = 1'b0;
  bit     registers_quiet = 1'b0;
  bit     lane_at_second_case [LANES] = '{default: 1'b0};
  bit     second_case_open = 1'b0;
  bit     output_held = 1'b0;
  realtime clk_release_time = 0.0;

  // Monitor state, set on rising edges and read by the drivers

  bit     lane_accepted   [LANES] = '{default: 1'b0};
  longint cycle = 0;
  longint last_progress_cycle = 0;
  longint last_beat_cycle = 0;
  longint first_beat_cycle = -1;
  longint last_word_cycle = -1;
  longint lane_beats      [LANES] = '{default: 0};
  longint lane_busy       [LANES] = '{default: 0};
  int     lane_start_epoch [LANES] = '{default: -1};
  int     reset_low_edges = 0;
  int     edges_since_release = 0;
  int     reset_epoch = 0;
  int     mid_run_resets = 0;
  int     words_seen = 0;
  bit     hold_pending = 1'b0;
  logic [31:0] held_data = '0;
  logic [6:0]  held_context = '0;
  logic        held_last = 1'b0;
  logic        held_crc_ok = 1'b0;
  bit     reg_port_live = 1'b0;
  int     reg_reset_low_edges = 0;
  logic        reg_ack_sampled = 1'b0;
  logic [31:0] reg_read_sampled = '0;
  realtime     reg_ack_rise_time = 0.0;

  // Counter values the registers must show, from what the ports saw
  longint expected_good = 0;
  longint expected_failed = 0;
  longint expected_illegal = 0;
  longint expected_discarded = 0;

  // Context engine rules, for the discarded-symbol count
  bit     engine_awaiting_header [CONTEXTS];
  bit     engine_fill_header     [CONTEXTS];
  int     engine_fill_column     [CONTEXTS];
  int     engine_blocks          [CONTEXTS];
  int     engine_blocks_total = 0;

  // Failure
  // Code after $finish still runs until the time step ends, so later messages and the pass line check failed.

  bit failed = 1'b0;

  function automatic void fail(input string reason);
    if (!failed)
      $display("BENCH FAIL: %s (cycle %0d, %0.1f ns)", reason, cycle, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void note(input string text);
    if (!failed)
      $display("%s", text);
  endfunction

  // Bin magnitudes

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

  function automatic int symbol_beats(input symbol_t symbol);
    if (symbol.kind == KIND_SYMBOL)
      return (1 << symbol.sf) / BINS_PER_BEAT;
    return int'(symbol.peak_bin[11:4]);
  endfunction

  function automatic bit legal_sf(input logic [3:0] sf);
    return sf >= 4'd7 && sf <= 4'd12;
  endfunction

  // Context engine model
  //
  // DISCARDED_SYMBOLS counts the grants flagged as discards. We replay the grant rules of the specification
  // ("Context engine") on each context's symbols in order, for the symbols whose beats all went in after the
  // last clk reset. The columns already written when a block is cut short got plain grants, so they do not count.

  function automatic void engine_reset();
    for (int c = 0; c < CONTEXTS; c++) begin
      engine_awaiting_header[c] = 1'b1;
      engine_fill_header[c] = 1'b0;
      engine_fill_column[c] = 0;
      engine_blocks[c] = 0;
    end
    engine_blocks_total = 0;
  endfunction

  function automatic void engine_grant(input symbol_t symbol);
    int c;
    int columns;
    c = int'(symbol.packet_context);
    columns = symbol.header ? 8 : 5 + int'(symbol.rate);

    if (engine_awaiting_header[c] && !symbol.header) begin
      expected_discarded++;
      return;
    end

    if (symbol.header && (!engine_fill_header[c] || engine_fill_column[c] == 0)) begin
      engine_fill_header[c] = 1'b1;
      engine_fill_column[c] = 0;
      engine_awaiting_header[c] = 1'b0;
    end else if (!symbol.header && engine_fill_header[c] && engine_fill_column[c] != 0) begin
      engine_fill_header[c] = 1'b0;
      engine_fill_column[c] = 0;
      engine_awaiting_header[c] = 1'b1;
      expected_discarded++;
      return;
    end

    engine_fill_column[c]++;
    if (engine_fill_column[c] == columns) begin
      engine_fill_column[c] = 0;
      engine_fill_header[c] = 1'b0;
      engine_blocks[c]++;
      engine_blocks_total++;
    end
  endfunction

  // Case loading

  task automatic load_case();
    string directory;
    int last_of_context [CONTEXTS];
    symbol_t symbol;
    word_t word;

    directory = {"tests/cases/", test_name};
    for (int i = 0; i < MAX_SYMBOLS; i++) begin
      symbol_memory[i] = '0;
      predecessor[i] = -1;
      symbol_done[i] = 1'b0;
      held_by_check[i] = -1;
    end
    for (int i = 0; i < MAX_WORDS; i++)
      expected_memory[i] = '0;
    read_case(directory, 0, 0, symbol_count, word_count);

    // A second case plays behind the first, once the first has drained
    if (then_name != "") begin
      second_case_start = symbol_count;
      first_case_words = word_count;
      read_case({"tests/cases/", then_name}, symbol_count, word_count, symbol_count, word_count);
    end

    // Lanes and per-context order
    for (int c = 0; c < CONTEXTS; c++) begin
      last_of_context[c] = -1;
      context_position[c] = 0;
      context_used[c] = 1'b0;
    end
    for (int i = 0; i < symbol_count; i++) begin
      symbol = symbol_t'(symbol_memory[i]);
      if (symbol.lane >= LANES || symbol.kind > KIND_STRAY)
        fail($sformatf("symbols.hex line %0d: lane %0d, kind %0d", i + 1, symbol.lane, symbol.kind));
      if (symbol.kind == KIND_SYMBOL && !legal_sf(symbol.sf))
        fail($sformatf("symbols.hex line %0d: symbol with SF %0d", i + 1, symbol.sf));
      if (symbol.kind == KIND_ILLEGAL && legal_sf(symbol.sf))
        fail($sformatf("symbols.hex line %0d: illegal-tag symbol with legal SF %0d", i + 1, symbol.sf));
      if (symbol.kind == KIND_MARKER) begin
        if (symbol.lane != 0)
          fail($sformatf("symbols.hex line %0d: reset marker on lane %0d", i + 1, symbol.lane));
        marker_count++;
      end
      if (symbol.kind == KIND_SYMBOL || symbol.kind == KIND_ILLEGAL) begin
        predecessor[i] = last_of_context[symbol.packet_context];
        last_of_context[symbol.packet_context] = i;
        context_used[symbol.packet_context] = 1'b1;
      end
      lane_symbols[symbol.lane].push_back(i);
    end

    for (int i = 0; i < word_count; i++) begin
      word = word_t'(expected_memory[i]);
      if (word.group > 4'd1 || word.packet_context[7])
        fail($sformatf("expected.hex line %0d: group %0d, context %0d", i + 1, word.group, word.packet_context));
      context_words[word.packet_context[6:0]].push_back(i);
      if (word.group == 4'd0)
        group0_total++;
      if (word.group == 4'd0 && i < first_case_words)
        first_case_total++;
    end

    load_table_checks(directory);
    $display("test=%s%s: %0d symbols, %0d expected words (%0d exact), %0d table checks", test_name,
             then_name == "" ? "" : {" then ", then_name}, symbol_count, word_count, group0_total, table_count);
  endtask

  task automatic read_case(input string directory, input int symbol_base, input int word_base, output int symbols,
                           output int words);
    $readmemh({directory, "/symbols.hex"}, symbol_memory, symbol_base);
    $readmemh({directory, "/expected.hex"}, expected_memory, word_base);

    symbols = -1;
    for (int i = symbol_base; i < MAX_SYMBOLS; i++)
      if (&symbol_memory[i]) begin
        symbols = i;
        break;
      end
    if (symbols < 0)
      fail({directory, "/symbols.hex is missing or has no end marker"});

    words = -1;
    for (int i = word_base; i < MAX_WORDS; i++)
      if (&expected_memory[i]) begin
        words = i;
        break;
      end
    if (words < 0)
      fail({directory, "/expected.hex is missing or has no end marker"});
  endtask

  // Table checks
  //
  // A line of table.hex names a symbol line and the decoder state that its context must show once that symbol's
  // block is decoded. The context's next symbol is held back until the table has been read.

  task automatic load_table_checks(input string directory);
    int file;
    int line;
    int next;
    logic [6:0] check_context;
    symbol_t symbol;

    file = $fopen({directory, "/table.hex"}, "r");
    if (file == 0)
      return;
    $fclose(file);

    for (int k = 0; k < MAX_CHECKS; k++) begin
      table_memory[k] = '0;
      check_done[k] = 1'b0;
    end
    $readmemh({directory, "/table.hex"}, table_memory);
    table_count = -1;
    for (int k = 0; k < MAX_CHECKS; k++)
      if (&table_memory[k]) begin
        table_count = k;
        break;
      end
    if (table_count < 0)
      fail({directory, "/table.hex has no end marker"});

    for (int k = 0; k < table_count; k++) begin
      line = int'(table_memory[k][111:96]);
      check_context = table_memory[k][70:64];
      symbol = symbol_t'(symbol_memory[line]);
      if (line >= symbol_count || symbol.kind != KIND_SYMBOL || symbol.packet_context != check_context)
        fail($sformatf("table.hex line %0d: symbol line %0d is no symbol of context %0d", k + 1, line,
                       check_context));
      next = -1;
      for (int i = line + 1; i < symbol_count && next < 0; i++) begin
        symbol = symbol_t'(symbol_memory[i]);
        if ((symbol.kind == KIND_SYMBOL || symbol.kind == KIND_ILLEGAL) && symbol.packet_context == check_context)
          next = i;
      end
      if (next >= 0)
        held_by_check[next] = k;
    end
  endtask

  task automatic run_table_checks();
    int line;
    logic [7:0] address;
    logic [63:0] state;

    for (int k = 0; k < table_count; k++) begin
      line = int'(table_memory[k][111:96]);
      address = {table_memory[k][70:64], 1'b0};
      state = table_memory[k][63:0];
      wait (symbol_done[line]);
      repeat (TABLE_SETTLE_CYCLES) @(negedge clk);
      @(negedge reg_clk);
      expect_table_word(address, state[31:0],
                        $sformatf("TABLE_DATA, context %0d bits 31:0 after symbol line %0d", address[7:1], line));
      expect_table_word(address | 8'd1, state[63:32],
                        $sformatf("TABLE_DATA, context %0d bits 63:32 after symbol line %0d", address[7:1], line));
      check_done[k] = 1'b1;
    end
    if (table_count > 0)
      note($sformatf("table: %0d decoder states read between blocks", table_count));
  endtask

  // Bin stream drivers
  //
  // Drivers change their outputs on falling edges of clk and learn on the next falling edge whether the beat
  // moved, from lane_accepted. Between beats, and on beats after the first, the tag and data lines carry random
  // values, because the pool must ignore them there.

  task automatic idle_lane(input int lane);
    bin_valid[lane] = 1'b0;
    bin_magnitude[lane] = $urandom;
    bin_first[lane] = 1'($urandom);
    bin_context[lane] = 7'($urandom);
    bin_sf[lane] = 4'($urandom);
    bin_rate[lane] = 2'($urandom);
    bin_header[lane] = 1'($urandom);
  endtask

  task automatic drive_lane(input int lane);
    int index;
    int beats;
    symbol_t symbol;
    logic [31:0] noise_state;
    logic [15:0] low_bin;
    logic [15:0] high_bin;

    for (int position = 0; position < lane_symbols[lane].size(); position++) begin
      index = lane_symbols[lane][position];
      symbol = symbol_t'(symbol_memory[index]);

      for (int i = 0; i < int'(symbol.gap); i++) begin
        idle_lane(lane);
        @(negedge clk);
      end

      if (symbol.kind == KIND_MARKER) begin
        idle_lane(lane);
        apply_marker_reset();
        continue;
      end

      if (second_case_start >= 0 && index >= second_case_start && !second_case_open) begin
        idle_lane(lane);
        lane_at_second_case[lane] = 1'b1;
        wait (second_case_open);
        @(negedge clk);
      end

      while ((predecessor[index] >= 0 && !symbol_done[predecessor[index]]) ||
             (held_by_check[index] >= 0 && !check_done[held_by_check[index]])) begin
        idle_lane(lane);
        @(negedge clk);
      end

      beats = symbol_beats(symbol);
      if (beats == 0)
        symbol_done[index] = 1'b1;
      noise_state = symbol.seed;
      for (int beat = 0; beat < beats; beat++) begin
        while (source_gap_percent > 0 && $urandom_range(99) < source_gap_percent) begin
          idle_lane(lane);
          @(negedge clk);
        end

        noise_state = xorshift(noise_state);
        low_bin = bin_value(symbol, 2 * beat, noise_state);
        noise_state = xorshift(noise_state);
        high_bin = bin_value(symbol, 2 * beat + 1, noise_state);

        bin_valid[lane] = 1'b1;
        bin_magnitude[lane] = {high_bin, low_bin};
        bin_first[lane] = beat == 0 && symbol.kind != KIND_STRAY;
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
        lane_index[lane] = index;
        lane_first_beat[lane] = beat == 0;
        lane_last_beat[lane] = beat == beats - 1;

        @(negedge clk);
        while (!lane_accepted[lane])
          @(negedge clk);
      end
    end

    idle_lane(lane);
    lane_at_second_case[lane] = 1'b1;
    lanes_done++;
  endtask

  for (genvar l = 0; l < LANES; l++) begin : lane_driver
    initial begin
      wait (traffic_enabled);
      @(negedge clk);
      drive_lane(l);
    end
  end

  // Resets at the marker

  task automatic pulse_clk_reset();
    // Assert between edges, as an outside reset would
    #(clk_period / 4.0);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    clk_release_time = $realtime;
    clk_reset_released = 1'b1;
  endtask

  task automatic apply_marker_reset();
    if (test_name == "reset_clk") begin
      wait (registers_quiet);
      pulse_clk_reset();
    end else if (test_name == "reset_reg") begin
      marker_reached = 1'b1;
      wait (reg_reset_released);
      @(negedge clk);
    end else begin
      fail("reset marker in a case whose run applies no reset");
    end
  endtask

  // Output ready

  initial begin
    int stall_left;
    bit long_stall_done;
    longint beats_before;
    longint beats_late;
    stall_left = 0;
    long_stall_done = 1'b0;
    out_ready = 1'b1;
    forever begin
      @(negedge clk);
      if (output_held) begin
        out_ready = 1'b0;
        continue;
      end
      if (long_stall_enabled && !long_stall_done && words_seen >= 3) begin
        // Long enough that every decoder ends up holding a finished block and the inputs back up
        out_ready = 1'b0;
        repeat (LONG_STALL_CYCLES - 1000) @(negedge clk);
        beats_before = lane_beats[0] + lane_beats[1] + lane_beats[2] + lane_beats[3];
        repeat (1000) @(negedge clk);
        beats_late = lane_beats[0] + lane_beats[1] + lane_beats[2] + lane_beats[3] - beats_before;
        note($sformatf("long output stall of %0d cycles from word %0d, %0d beats taken in its last 1000 cycles",
                       LONG_STALL_CYCLES, words_seen, beats_late));
        long_stall_done = 1'b1;
      end
      if (stall_left > 0) begin
        out_ready = 1'b0;
        stall_left--;
      end else if (stall_percent > 0 && $urandom_range(99) < stall_percent) begin
        out_ready = 1'b0;
        stall_left = $urandom_range(15);
      end else begin
        out_ready = 1'b1;
      end
    end
  end

  // Second case with the output held
  //
  // The second case starts on a drained pool. With +hold, out_ready is held low from then on, so every block that
  // the case completes is still in the pool. Once the streams have stopped, each last beat still waiting must be one
  // that the interface lets wait: the first column of a block while both halves of its context hold finished blocks,
  // or the last column while the ready-block queue is full. Any other wait is a reservation that should have been
  // granted.

  function automatic void check_held_streams();
    symbol_t symbol;
    int c;
    int columns;
    int column;
    int judged;
    judged = 0;
    for (int l = 0; l < LANES; l++) begin
      if (!bin_valid[l] || !lane_last_beat[l])
        continue;
      symbol = symbol_t'(symbol_memory[lane_index[l]]);
      if (symbol.kind != KIND_SYMBOL)
        continue;
      c = int'(symbol.packet_context);
      columns = symbol.header ? 8 : 5 + int'(symbol.rate);
      column = engine_fill_column[c];
      if (symbol.header && (!engine_fill_header[c] || engine_fill_column[c] == 0))
        column = 0;
      if ((engine_awaiting_header[c] && !symbol.header) || (!symbol.header && engine_fill_header[c] && column != 0))
        fail($sformatf("lane %0d: discarded symbol of context %0d held with the output stalled", l, c));
      if (!(column == 0 && engine_blocks[c] >= 2) && !(column == columns - 1 && engine_blocks_total >= QUEUE_ENTRIES))
        fail({$sformatf("lane %0d: symbol of context %0d for column %0d of %0d held %0d cycles ", l, c, column,
                        columns, STOP_CYCLES),
              $sformatf("with the output stalled, while %0d of the context's blocks and %0d in all are finished",
                        engine_blocks[c], engine_blocks_total)});
      judged++;
    end
    if (judged == 0)
      fail("second case: the held output did not back up any stream");
    note($sformatf("second case: %0d streams held with the output stalled, %0d blocks finished", judged,
                   engine_blocks_total));
  endfunction

  initial begin
    bit at_start;
    wait (traffic_enabled);
    if (second_case_start >= 0) begin
      do begin
        @(negedge clk);
        at_start = first_case_seen == first_case_total;
        for (int l = 0; l < LANES; l++)
          at_start &= lane_at_second_case[l];
      end while (!at_start);
      repeat (QUIET_CYCLES) @(negedge clk);

      if (hold_second_case) begin
        output_held = 1'b1;
        for (int c = 0; c < CONTEXTS; c++)
          engine_blocks[c] = 0;
        engine_blocks_total = 0;
        last_beat_cycle = cycle;
      end
      second_case_open = 1'b1;
      if (hold_second_case) begin
        do
          @(negedge clk);
        while (cycle - last_beat_cycle < STOP_CYCLES);
        check_held_streams();
        output_held = 1'b0;
      end
    end
  end

  // Output word check

  function automatic void accept_word(input logic [6:0] word_context, input logic [31:0] data, input logic last,
                                      input logic crc_ok);
    int position;
    word_t expected;
    string seen_text;

    words_seen++;
    last_word_cycle = cycle;
    if (last) begin
      if (crc_ok)
        expected_good++;
      else
        expected_failed++;
    end

    // After a clk reset the packets it cut must give no more words
    position = context_position[word_context];
    if (mid_run_resets > 0)
      while (position < context_words[word_context].size()) begin
        expected = word_t'(expected_memory[context_words[word_context][position]]);
        if (expected.group != 4'd1)
          break;
        position++;
      end

    seen_text = $sformatf("data %08h last %0d crc_ok %0d", data, last, crc_ok);
    if (position >= context_words[word_context].size())
      fail($sformatf("context %0d word %0d: no more words expected, seen %s", word_context, position, seen_text));

    expected = word_t'(expected_memory[context_words[word_context][position]]);
    if (data !== expected.data || last !== expected.last || (last && crc_ok !== expected.crc_ok))
      fail($sformatf("context %0d word %0d: expected data %08h last %0d crc_ok %0d, seen %s",
                     word_context, position, expected.data, expected.last, expected.crc_ok, seen_text));

    if (expected.group == 4'd0)
      group0_seen++;
    if (expected.group == 4'd0 && context_words[word_context][position] < first_case_words)
      first_case_seen++;
    context_position[word_context] = position + 1;
  endfunction

  function automatic int missing_words(input bit print);
    int missing;
    int position;
    int shown;
    word_t word;
    missing = 0;
    shown = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      position = context_position[c];
      for (int i = position; i < context_words[c].size(); i++) begin
        word = word_t'(expected_memory[context_words[c][i]]);
        if (word.group != 4'd0)
          continue;
        missing++;
        if (print && shown < 16) begin
          $display("missing: context %0d word %0d, data %08h last %0d crc_ok %0d", c, i, word.data, word.last,
                   word.crc_ok);
          shown++;
        end
      end
    end
    return missing;
  endfunction

  // clk monitor

  always @(posedge clk) begin
    symbol_t symbol;
    bit any_ready;

    cycle++;
    any_ready = |bin_ready;

    // Reset and sweep
    // The first edge of a reset is not judged, because the pool may take the reset into its port flops there.
    if (!rst_n) begin
      if (reset_low_edges >= 1 && any_ready)
        fail($sformatf("bin ready %b while rst_n is low", bin_ready));
      if (reset_low_edges >= 1 && out_valid)
        fail("out_valid while rst_n is low");
      if (reset_low_edges == 0) begin
        reset_epoch++;
        if (traffic_enabled)
          mid_run_resets++;
      end
      reset_low_edges++;
      edges_since_release = 0;
      expected_good = 0;
      expected_failed = 0;
      expected_illegal = 0;
      expected_discarded = 0;
      engine_reset();
      hold_pending = 1'b0;
    end else begin
      if (reset_low_edges > 0 && mid_run_resets > 0 && !(bin_valid[0] || bin_valid[1] || bin_valid[2] || bin_valid[3]))
        fail("no bin beat was waiting when rst_n was released");
      reset_low_edges = 0;
      if (edges_since_release < SWEEP_CYCLES) begin
        if (any_ready)
          fail($sformatf("bin ready %b %0d cycles after rst_n release, before the table sweep can end", bin_ready,
                         edges_since_release));
        if (out_valid)
          fail("out_valid before the table sweep can end");
        edges_since_release++;
      end
    end

    // Bin beats
    for (int l = 0; l < LANES; l++) begin
      lane_accepted[l] = bin_valid[l] && bin_ready[l];
      if (traffic_enabled && bin_valid[l])
        lane_busy[l]++;
      if (lane_accepted[l]) begin
        last_progress_cycle = cycle;
        last_beat_cycle = cycle;
        lane_beats[l]++;
        if (first_beat_cycle < 0)
          first_beat_cycle = cycle;
        symbol = symbol_t'(symbol_memory[lane_index[l]]);
        if (lane_first_beat[l]) begin
          lane_start_epoch[l] = rst_n ? reset_epoch : -1;
          if (symbol.kind == KIND_ILLEGAL && rst_n)
            expected_illegal++;
        end
        if (lane_last_beat[l]) begin
          symbol_done[lane_index[l]] = 1'b1;
          if (symbol.kind == KIND_SYMBOL && rst_n && lane_start_epoch[l] == reset_epoch)
            engine_grant(symbol);
        end
      end
    end

    // Output stream
    if (rst_n) begin
      if (hold_pending && (out_valid !== 1'b1 || out_data !== held_data || out_context !== held_context ||
                           out_last !== held_last || (held_last && out_crc_ok !== held_crc_ok)))
        fail({$sformatf("out_* changed while out_ready was low: held context %0d data %08h last %0d crc_ok %0d, ",
                        held_context, held_data, held_last, held_crc_ok),
              $sformatf("now valid %0d context %0d data %08h last %0d crc_ok %0d", out_valid, out_context, out_data,
                        out_last, out_crc_ok)});
      if (out_valid && out_ready) begin
        last_progress_cycle = cycle;
        accept_word(out_context, out_data, out_last, out_crc_ok);
      end
      hold_pending = out_valid && !out_ready;
      held_data = out_data;
      held_context = out_context;
      held_last = out_last;
      held_crc_ok = out_crc_ok;
    end

    // Watchdog
    if (cycle - last_progress_cycle > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: no beat accepted and no word out for %0d cycles; %0d of %0d exact words seen",
                     WATCHDOG_CYCLES, group0_seen, group0_total));
    if (cycle > RUN_LIMIT_CYCLES)
      fail("watchdog: run limit reached");
  end

  // reg_clk monitor

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      if (reg_reset_low_edges >= 1 && reg_ack)
        fail("reg_ack high while reg_rst_n is low");
      reg_reset_low_edges++;
    end else begin
      reg_reset_low_edges = 0;
    end

    if (reg_port_live && reg_rst_n) begin
      if (reg_ack && reg_ack_sampled && reg_read_data !== reg_read_sampled)
        fail($sformatf("reg_read_data changed from %08h to %08h while reg_ack was high", reg_read_sampled,
                       reg_read_data));
      if (reg_ack && !reg_ack_sampled && !reg_req)
        fail("reg_ack rose with no request");
    end

    if (reg_ack && !reg_ack_sampled)
      reg_ack_rise_time = $realtime;
    reg_ack_sampled = reg_ack;
    reg_read_sampled = reg_read_data;
  end

  // Register port access
  //
  // Called on a falling edge of reg_clk, returns on one.

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    reg_req = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_write_data = data;

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REGISTER_TIMEOUT)
        fail($sformatf("register access (write %0d) to %02h not acknowledged within %0d reg_clk cycles", write,
                       address, REGISTER_TIMEOUT));
    end while (!reg_ack_sampled);
    read_data = reg_read_sampled;

    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_address = 8'($urandom);
    reg_write_data = $urandom;

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REGISTER_TIMEOUT)
        fail($sformatf("reg_ack for %02h still high %0d reg_clk cycles after reg_req fell", address, REGISTER_TIMEOUT));
    end while (reg_ack_sampled);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    register_access(1'b0, address, $urandom, value);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    register_access(1'b1, address, value, ignored);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      fail($sformatf("register %02h (%s): expected %08h, read %08h", address, what, expected, value));
  endtask

  task automatic expect_counters(input string when);
    expect_register(REG_PACKETS_GOOD, 32'(expected_good), {"PACKETS_GOOD ", when});
    expect_register(REG_PACKETS_FAILED, 32'(expected_failed), {"PACKETS_FAILED ", when});
    expect_register(REG_ILLEGAL_TAGS, 32'(expected_illegal), {"ILLEGAL_TAGS ", when});
    expect_register(REG_DISCARDED_SYMBOLS, 32'(expected_discarded), {"DISCARDED_SYMBOLS ", when});
  endtask

  // Clear each counter by a write, after the traffic, and see that the others keep their values
  task automatic clear_counters();
    register_write(REG_PACKETS_GOOD, 32'hFFFF_FFFF);
    expected_good = 0;
    expect_counters("after clearing PACKETS_GOOD");
    register_write(REG_PACKETS_FAILED, 32'h0000_0001);
    expected_failed = 0;
    expect_counters("after clearing PACKETS_FAILED");
    register_write(REG_ILLEGAL_TAGS, 32'h1234_5678);
    expected_illegal = 0;
    expect_counters("after clearing ILLEGAL_TAGS");
    register_write(REG_DISCARDED_SYMBOLS, 32'h0000_0000);
    expected_discarded = 0;
    expect_counters("after clearing DISCARDED_SYMBOLS");
  endtask

  task automatic expect_table_word(input logic [7:0] address, input logic [31:0] expected, input string what);
    register_write(REG_TABLE_ADDRESS, {24'($urandom), address});
    expect_register(REG_TABLE_ADDRESS, {24'd0, address}, "TABLE_ADDRESS");
    expect_register(REG_TABLE_DATA, expected, what);
  endtask

  // Register map before traffic
  task automatic check_register_map();
    logic [7:0] unmapped [9] = '{8'h01, 8'h06, 8'h07, 8'h0A, 8'h0F, 8'h10, 8'h42, 8'h80, 8'hFF};

    expect_register(REG_IDENTITY, IDENTITY_VALUE, "IDENTITY");
    expect_counters("after reset");
    expect_register(REG_TABLE_ADDRESS, 32'd0, "TABLE_ADDRESS after reset");
    foreach (unmapped[i])
      expect_register(unmapped[i], 32'd0, "unmapped");

    register_write(REG_IDENTITY, 32'hFFFF_FFFF);
    expect_register(REG_IDENTITY, IDENTITY_VALUE, "IDENTITY after a write");

    register_write(REG_TABLE_ADDRESS, 32'hFFFF_FF5B);
    expect_register(REG_TABLE_ADDRESS, 32'h0000_005B, "TABLE_ADDRESS, bits 31 to 8 unused");
    expect_register(REG_TABLE_DATA, 32'd0, "TABLE_DATA after the sweep");
    register_write(REG_TABLE_DATA, 32'hFFFF_FFFF);
    expect_register(REG_TABLE_DATA, 32'd0, "TABLE_DATA after a write");
    expect_register(REG_TABLE_ADDRESS, 32'h0000_005B, "TABLE_ADDRESS after a write to TABLE_DATA");

    foreach (unmapped[i]) begin
      register_write(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'd0, "unmapped after a write");
    end
    expect_register(REG_TABLE_ADDRESS, 32'h0000_005B, "TABLE_ADDRESS after writes to unmapped addresses");
    expect_register(REG_IDENTITY, IDENTITY_VALUE, "IDENTITY after writes to unmapped addresses");
    expect_counters("after writes to unmapped addresses");

    register_write(REG_TABLE_ADDRESS, 32'd0);
  endtask

  // Counter reads while traffic runs: never down, never ahead of the words seen
  task automatic poll_counters();
    logic [31:0] value;
    logic [31:0] previous;
    int polls;
    previous = 0;
    polls = 0;
    while (lanes_done < LANES || (group0_seen < group0_total && cycle - last_word_cycle < DRAIN_CYCLES)) begin
      expect_register(REG_IDENTITY, IDENTITY_VALUE, "IDENTITY during traffic");
      register_read(REG_PACKETS_GOOD, value);
      if (value < previous || longint'(value) > expected_good)
        fail($sformatf("PACKETS_GOOD read %0d during traffic, after %0d, with %0d good last words seen", value,
                       previous, expected_good));
      previous = value;
      polls++;
    end
    note($sformatf("registers: %0d counter reads during traffic", polls));
  endtask

  // Table words of contexts whose packets ended: every state field is zero again
  task automatic check_finished_contexts();
    int checked;
    int last_symbol [CONTEXTS];
    word_t word;
    symbol_t symbol;

    for (int c = 0; c < CONTEXTS; c++)
      last_symbol[c] = -1;
    for (int i = 0; i < symbol_count; i++) begin
      symbol = symbol_t'(symbol_memory[i]);
      if (symbol.kind == KIND_SYMBOL)
        last_symbol[symbol.packet_context] = i;
    end

    checked = 0;
    for (int c = 0; c < CONTEXTS && checked < 8; c++) begin
      if (context_words[c].size() == 0 || last_symbol[c] < 0)
        continue;
      word = word_t'(expected_memory[context_words[c][context_words[c].size() - 1]]);
      symbol = symbol_t'(symbol_memory[last_symbol[c]]);
      if (!word.last || word.group != 4'd0 || symbol.header)
        continue;
      expect_table_word({c[6:0], 1'b0}, 32'd0, $sformatf("TABLE_DATA, context %0d bits 31:0", c));
      expect_table_word({c[6:0], 1'b1}, 32'd0, $sformatf("TABLE_DATA, context %0d bits 63:32", c));
      checked++;
    end
    if (checked == 0)
      fail("registers: the case has no finished context to read from the table");

    for (int c = CONTEXTS - 1; c >= 0; c--)
      if (!context_used[c]) begin
        expect_table_word({c[6:0], 1'b1}, 32'd0, $sformatf("TABLE_DATA, unused context %0d", c));
        break;
      end
    note($sformatf("registers: table words of %0d finished contexts read back as zero", checked));
  endtask

  // Register accesses around the reset markers

  task automatic reset_clk_registers();
    logic [31:0] value;
    realtime ack_time;

    @(negedge reg_clk);
    register_write(REG_TABLE_ADDRESS, 32'h0000_0077);
    expect_register(REG_TABLE_ADDRESS, 32'h0000_0077, "TABLE_ADDRESS before the clk reset");
    registers_quiet = 1'b1;

    // First reg_clk cycle after the release: waits for the sweep, then TABLE_ADDRESS reads as reset
    wait (clk_reset_released);
    @(negedge reg_clk);
    register_read(REG_TABLE_ADDRESS, value);
    ack_time = reg_ack_rise_time;
    if (ack_time - clk_release_time < SWEEP_CYCLES * clk_period)
      fail($sformatf("register read acknowledged %0.1f ns after rst_n release, before the table sweep can end",
                     ack_time - clk_release_time));
    if (value !== 32'd0)
      fail($sformatf("TABLE_ADDRESS read %08h after the clk reset, expected 0", value));
    expect_register(REG_IDENTITY, IDENTITY_VALUE, "IDENTITY after the clk reset");
  endtask

  task automatic reset_reg_registers();
    wait (marker_reached);
    @(negedge reg_clk);

    // Write in flight when the reset hits: it may or may not be performed
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_address = REG_TABLE_ADDRESS;
    reg_write_data = 32'h0000_003C;
    repeat (3) @(negedge reg_clk);
    #(reg_clk_period / 4.0);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_reset_released = 1'b1;

    // Access in the first reg_clk cycle after the release
    expect_register(REG_IDENTITY, IDENTITY_VALUE, "IDENTITY right after the reg_clk reset");
    register_write(REG_TABLE_ADDRESS, 32'h0000_005A);
    expect_register(REG_TABLE_ADDRESS, 32'h0000_005A, "TABLE_ADDRESS after the reg_clk reset");
    note("reset_reg: register port reset during a write, next accesses correct");
  endtask

  // Main sequence

  initial begin
    int missing;
    logic [31:0] discarded_read;
    logic [31:0] illegal_read;
    longint idle_since;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("then=%s", then_name));
    hold_second_case = $test$plusargs("hold");
    void'($urandom(seed));

    case (test_name)
      "sustained":       ;
      "sf_rate_sweep":   ;
      "lane_hop":        begin source_gap_percent = 10; stall_percent = 10; end
      "backpressure":    begin stall_percent = 30; long_stall_enabled = 1'b1; end
      "bank_contention": ;
      "errors":          begin source_gap_percent = 10; stall_percent = 10; end
      "reset_clk":       begin source_gap_percent = 5; stall_percent = 10; end
      "reset_reg":       begin source_gap_percent = 5; stall_percent = 10; end
      "registers":       begin source_gap_percent = 10; stall_percent = 10; end
      "bank_hopping":    stall_percent = 10;
      "lane_rotation":   stall_percent = 10;
      "table_state":     begin source_gap_percent = 10; stall_percent = 10; end
      default:           fail({"unknown test ", test_name});
    endcase

    load_case();
    if ((test_name == "reset_clk" || test_name == "reset_reg") && marker_count == 0)
      fail("the case has no reset marker");
    if (test_name == "reset_reg" && marker_count != 1)
      fail("the reset_reg case must have exactly one reset marker");
    engine_reset();
    for (int l = 0; l < LANES; l++)
      idle_lane(l);

    // Power-on reset of both domains
    // Both resets start high and fall before the first clock edge. An asynchronous reset acts on its falling
    // edge, so no flop carries a random power-up value into the first cycle.
    #(0.5);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    reg_port_live = 1'b1;
    last_progress_cycle = cycle;

    // Traffic and the run's own register work
    if (test_name == "registers") begin
      @(negedge reg_clk);
      check_register_map();
      traffic_enabled = 1'b1;
      poll_counters();
    end else begin
      traffic_enabled = 1'b1;
      if (test_name == "reset_clk")
        reset_clk_registers();
      else if (test_name == "reset_reg")
        reset_reg_registers();
      else
        run_table_checks();
    end

    // Remaining words
    wait (lanes_done == LANES);
    idle_since = cycle;
    while (group0_seen < group0_total && cycle - idle_since < DRAIN_CYCLES) begin
      @(negedge clk);
      if (last_word_cycle > idle_since)
        idle_since = last_word_cycle;
    end
    repeat (QUIET_CYCLES) @(negedge clk);
    missing = missing_words(1'b1);

    // Figures of the sustained workload
    @(negedge reg_clk);
    if (test_name == "sustained") begin
      for (int l = 0; l < LANES; l++)
        $display("lane %0d busy %0d cycles, %0d beats", l, lane_busy[l], lane_beats[l]);
      register_read(REG_DISCARDED_SYMBOLS, discarded_read);
      register_read(REG_ILLEGAL_TAGS, illegal_read);
      $display("FIGURE sustained_cycles %0d", last_word_cycle - first_beat_cycle);
      $display("FIGURE dropped_symbols %0d", longint'(discarded_read) + longint'(illegal_read) + missing);
    end

    if (missing > 0)
      fail($sformatf("%0d of %0d exact words never came", missing, group0_total));

    // Counters
    note($sformatf("counters expected: PACKETS_GOOD %0d, PACKETS_FAILED %0d, ILLEGAL_TAGS %0d, DISCARDED_SYMBOLS %0d",
                   expected_good, expected_failed, expected_illegal, expected_discarded));
    expect_counters("at the end");
    if (test_name == "registers" || test_name == "errors")
      clear_counters();
    if (test_name == "registers")
      check_finished_contexts();

    note($sformatf("test=%s: %0d words checked, %0d exact, %0d clk resets during traffic", test_name, words_seen,
                   group0_seen, mid_run_resets));
    note("BENCH PASS");
    $finish;
  end

endmodule
