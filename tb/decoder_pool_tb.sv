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
  localparam logic [7:0] REG_REVISION = 8'h01;
  localparam logic [7:0] REG_PACKETS_GOOD = 8'h02;
  localparam logic [7:0] REG_PACKETS_FAILED = 8'h03;
  localparam logic [7:0] REG_ILLEGAL_TAGS = 8'h04;
  localparam logic [7:0] REG_DISCARDED_SYMBOLS = 8'h05;
  localparam logic [7:0] REG_TABLE_ADDRESS = 8'h08;
  localparam logic [7:0] REG_TABLE_DATA = 8'h09;
  localparam logic [31:0] IDENTITY_VALUE = 32'h434F_5744;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0001;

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
  bit    read_clear_tests = 1'b0;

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
  bit     output_paced = 1'b0;
  longint paced_release_edge = -1;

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
  longint      reg_cycle = 0;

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
      if (output_paced && out_valid && out_last) begin
        out_ready = paced_release_edge >= 0 && cycle + 1 >= paced_release_edge && last_word_cycle < paced_release_edge;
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
      if (reset_low_edges > 0 && traffic_enabled && mid_run_resets > 0 &&
          !(bin_valid[0] || bin_valid[1] || bin_valid[2] || bin_valid[3]))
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
    reg_cycle++;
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

  // Counter reads
  // A read restarts its counter, so each value read comes off the count that the bench expects.

  function automatic longint counter_expected(input logic [7:0] address);
    case (address)
      REG_PACKETS_GOOD:      return expected_good;
      REG_PACKETS_FAILED:    return expected_failed;
      REG_ILLEGAL_TAGS:      return expected_illegal;
      REG_DISCARDED_SYMBOLS: return expected_discarded;
      default:               return 0;
    endcase
  endfunction

  function automatic void counter_taken(input logic [7:0] address, input logic [31:0] value);
    case (address)
      REG_PACKETS_GOOD:      expected_good -= longint'(value);
      REG_PACKETS_FAILED:    expected_failed -= longint'(value);
      REG_ILLEGAL_TAGS:      expected_illegal -= longint'(value);
      REG_DISCARDED_SYMBOLS: expected_discarded -= longint'(value);
      default:               ;
    endcase
  endfunction

  function automatic string counter_name(input logic [7:0] address);
    case (address)
      REG_PACKETS_GOOD:      return "PACKETS_GOOD";
      REG_PACKETS_FAILED:    return "PACKETS_FAILED";
      REG_ILLEGAL_TAGS:      return "ILLEGAL_TAGS";
      REG_DISCARDED_SYMBOLS: return "DISCARDED_SYMBOLS";
      default:               return "no counter";
    endcase
  endfunction

  task automatic read_counter(input logic [7:0] address, output logic [31:0] value);
    register_read(address, value);
    counter_taken(address, value);
  endtask

  task automatic expect_counter(input logic [7:0] address, input string what);
    logic [31:0] expected;
    logic [31:0] value;
    expected = 32'(counter_expected(address));
    read_counter(address, value);
    if (value !== expected)
      fail($sformatf("register %02h (%s): expected %08h, read %08h", address, what, expected, value));
  endtask

  task automatic expect_counters(input string when);
    expect_counter(REG_PACKETS_GOOD, {"PACKETS_GOOD ", when});
    expect_counter(REG_PACKETS_FAILED, {"PACKETS_FAILED ", when});
    expect_counter(REG_ILLEGAL_TAGS, {"ILLEGAL_TAGS ", when});
    expect_counter(REG_DISCARDED_SYMBOLS, {"DISCARDED_SYMBOLS ", when});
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
    logic [7:0] unmapped [8] = '{8'h06, 8'h07, 8'h0A, 8'h0F, 8'h10, 8'h42, 8'h80, 8'hFF};

    expect_register(REG_IDENTITY, IDENTITY_VALUE, "IDENTITY");
    expect_register(REG_REVISION, REVISION_VALUE, "REVISION");
    expect_counters("after reset");
    expect_register(REG_TABLE_ADDRESS, 32'd0, "TABLE_ADDRESS after reset");
    foreach (unmapped[i])
      expect_register(unmapped[i], 32'd0, "unmapped");

    register_write(REG_IDENTITY, 32'hFFFF_FFFF);
    expect_register(REG_IDENTITY, IDENTITY_VALUE, "IDENTITY after a write");
    register_write(REG_REVISION, 32'hFFFF_FFFF);
    expect_register(REG_REVISION, REVISION_VALUE, "REVISION after a write");
    register_write(REG_REVISION, 32'h0000_0000);
    expect_register(REG_REVISION, REVISION_VALUE, "REVISION after a write of zero");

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
    expect_register(REG_REVISION, REVISION_VALUE, "REVISION after writes to unmapped addresses");
    expect_counters("after writes to unmapped addresses");

    register_write(REG_TABLE_ADDRESS, 32'd0);
  endtask

  // Counter reads while traffic runs: never ahead of the good last words seen since the read before
  task automatic poll_counters();
    logic [31:0] value;
    longint total;
    int polls;
    total = 0;
    polls = 0;
    while (lanes_done < LANES || (group0_seen < group0_total && cycle - last_word_cycle < DRAIN_CYCLES)) begin
      expect_register(REG_IDENTITY, IDENTITY_VALUE, "IDENTITY during traffic");
      register_read(REG_PACKETS_GOOD, value);
      if (longint'(value) > expected_good)
        fail($sformatf("PACKETS_GOOD read %0d during traffic, with %0d good last words seen since the read before",
                       value, expected_good));
      counter_taken(REG_PACKETS_GOOD, value);
      total += longint'(value);
      polls++;
    end
    note($sformatf("registers: %0d counter reads during traffic, %0d good packets read", polls, total));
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

  // Register accesses hit by a clk reset
  //
  // rst_n falls at a sweep of offsets from the request, so that it meets the acknowledge on its way to reg_clk.
  // The pool may still acknowledge such an access during the reset or the sweep, or perform it again after the
  // sweep. We tell the two apart by the time reg_ack rose: a write acknowledged before the sweep end was cleared by
  // the reset, so TABLE_ADDRESS must read 0, and one acknowledged later must read back.

  localparam int CUT_OFFSETS = 80;

  task automatic cut_access(input logic write, input int offset, inout int outcome [3]);
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] expected;
    realtime reset_time;
    realtime ack_time;
    realtime sweep_end;
    realtime raised;
    bit late;

    written = {24'($urandom), 8'($urandom_range(255, 1))};
    @(negedge reg_clk);
    fork
      register_access(write, write ? REG_TABLE_ADDRESS : REG_IDENTITY, write ? written : $urandom, value);
      begin
        repeat (offset) @(negedge clk);
        reset_time = $realtime + clk_period / 4.0;
        pulse_clk_reset();
      end
    join
    ack_time = reg_ack_rise_time;
    sweep_end = clk_release_time + SWEEP_CYCLES * clk_period;

    if (!write && value !== IDENTITY_VALUE)
      fail($sformatf("IDENTITY read %08h with rst_n asserted %0d cycles after the request", value, offset));

    late = ack_time >= sweep_end;
    if (ack_time < reset_time)
      outcome[0]++;
    else if (!late)
      outcome[1]++;
    else
      outcome[2]++;

    // Follow-up read, often raised inside the sweep
    @(negedge reg_clk);
    raised = $realtime;
    register_read(write ? REG_TABLE_ADDRESS : REG_IDENTITY, value);
    if (raised < sweep_end && reg_ack_rise_time < sweep_end)
      fail($sformatf("register read raised in the sweep acknowledged %0.1f ns after rst_n release, before it can end",
                     reg_ack_rise_time - clk_release_time));
    expected = write ? (late ? {24'd0, written[7:0]} : 32'd0) : IDENTITY_VALUE;
    if (value !== expected)
      fail($sformatf("%s read %08h after rst_n asserted %0d cycles into a %s, acknowledged %0.1f ns %s the sweep end",
                     write ? "TABLE_ADDRESS" : "IDENTITY", value, offset, write ? "write" : "read",
                     late ? ack_time - sweep_end : sweep_end - ack_time, late ? "after" : "before"));
    last_progress_cycle = cycle;
  endtask

  function automatic string outcome_text(input int outcome [3]);
    return $sformatf("acknowledged before rst_n %0d, in the reset or sweep %0d, after the sweep %0d", outcome[0],
                     outcome[1], outcome[2]);
  endfunction

  task automatic cut_access_sweep();
    int reads [3] = '{default: 0};
    int writes [3] = '{default: 0};
    int counter_reads [3] = '{default: 0};
    realtime start;

    // Clear traffic_enabled first, so that these resets are neither counted as resets during traffic nor
    // expected to find a beat waiting at the release.
    start = $realtime;
    traffic_enabled = 1'b0;
    for (int offset = 0; offset < CUT_OFFSETS; offset++) begin
      cut_access(1'b0, offset, reads);
      cut_access(1'b1, offset, writes);
      if (read_clear_tests)
        cut_counter_read(offset, counter_reads);
    end
    expect_counters("after the reset sweep");

    note({"reset sweep: IDENTITY reads ", outcome_text(reads)});
    note({"reset sweep: TABLE_ADDRESS writes ", outcome_text(writes)});
    if (read_clear_tests)
      note({"reset sweep: ILLEGAL_TAGS reads of a known count ", outcome_text(counter_reads)});
    note($sformatf("reset sweep: %0d resets in %0.1f us", (read_clear_tests ? 3 : 2) * CUT_OFFSETS,
                   ($realtime - start) / 1000.0));
    if (read_clear_tests && (counter_reads[1] == 0 || counter_reads[2] == 0))
      fail("reset sweep: no counter read was acknowledged in the reset or sweep, or none after it");
  endtask

  // Read-clear counters
  //
  // With +read_clear the run adds tests of the counters' read and write rules. The bench sees no count inside
  // the pool, so it places events at swept edges from a request and judges what the ports show: every event
  // must come out of exactly one read, and a write must keep the events that a read at the same point leaves.

  localparam int SWEEP_FIRST = -6;
  localparam int SWEEP_OFFSETS = 20;
  localparam int SWEEP_LEAD = 27;
  localparam int PACED_OFFSETS = 12;
  localparam int BURST_BEATS = 6;
  localparam int SETTLE_REG_CYCLES = 4;
  localparam int ROW_READS = 16;
  localparam int CUT_OPEN_CYCLES = 16;
  localparam int REG_CUT_OFFSETS = 48;

  int     illegal_slot = -1;
  int     directed_slots = 0;
  int     phase_step = 5;
  longint phase_origin = 0;
  int     discard_contexts [LANES];

  // Directed symbols, in slots behind the case's

  function automatic int directed_symbol(input logic [3:0] kind, input logic [6:0] symbol_context,
                                         input logic [3:0] sf);
    symbol_t symbol;
    int slot;
    slot = symbol_count + 1 + directed_slots;
    if (slot >= MAX_SYMBOLS)
      fail("directed symbols: no slot left in the symbol table");
    directed_slots++;
    symbol = '0;
    symbol.kind = kind;
    symbol.packet_context = symbol_context;
    symbol.sf = sf;
    symbol.rate = 2'($urandom);
    symbol_memory[slot] = symbol;
    return slot;
  endfunction

  function automatic void present_illegal(input int lane);
    logic [3:0] sf;
    if (illegal_slot < 0)
      illegal_slot = directed_symbol(4'(KIND_ILLEGAL), 7'd0, 4'd13);

    // SF 0 to 6 or 13 to 15
    sf = 4'($urandom_range(9));
    if (sf > 4'd6)
      sf += 4'd6;

    bin_valid[lane] = 1'b1;
    bin_magnitude[lane] = $urandom;
    bin_first[lane] = 1'b1;
    bin_context[lane] = 7'($urandom);
    bin_sf[lane] = sf;
    bin_rate[lane] = 2'($urandom);
    bin_header[lane] = 1'($urandom);
    lane_index[lane] = illegal_slot;
    lane_first_beat[lane] = 1'b1;
    lane_last_beat[lane] = 1'b1;
  endfunction

  function automatic void present_symbol_beat(input int lane, input int slot, input int beat);
    symbol_t symbol;
    symbol = symbol_t'(symbol_memory[slot]);
    bin_valid[lane] = 1'b1;
    bin_magnitude[lane] = $urandom;
    bin_first[lane] = beat == 0;
    bin_context[lane] = beat == 0 ? symbol.packet_context : 7'($urandom);
    bin_sf[lane] = beat == 0 ? symbol.sf : 4'($urandom);
    bin_rate[lane] = beat == 0 ? symbol.rate : 2'($urandom);
    bin_header[lane] = beat == 0 ? symbol.header : 1'($urandom);
    lane_index[lane] = slot;
    lane_first_beat[lane] = beat == 0;
    lane_last_beat[lane] = beat == symbol_beats(symbol) - 1;
  endfunction

  function automatic bit lane_waiting(input int lane);
    return bin_valid[lane] && !lane_accepted[lane];
  endfunction

  // Directed beats
  // Called on a falling edge of clk. A beat that has not moved stays presented.

  task automatic illegal_step(input logic [LANES-1:0] lanes);
    for (int l = 0; l < LANES; l++)
      if (!lane_waiting(l)) begin
        if (lanes[l])
          present_illegal(l);
        else
          idle_lane(l);
      end
    @(negedge clk);
  endtask

  task automatic lanes_drain();
    while (lane_waiting(0) || lane_waiting(1) || lane_waiting(2) || lane_waiting(3))
      @(negedge clk);
    for (int l = 0; l < LANES; l++)
      idle_lane(l);
  endtask

  task automatic send_illegal(input int count);
    int sent;
    logic [LANES-1:0] lanes;
    sent = 0;
    while (sent < count) begin
      lanes = '0;
      for (int l = 0; l < LANES && sent < count; l++)
        if ($urandom_range(1) == 1 || l == LANES - 1) begin
          lanes[l] = 1'b1;
          sent++;
        end
      illegal_step(lanes);
    end
    lanes_drain();
  endtask

  // Contexts that wait for a header
  task automatic pick_discard_contexts();
    int found;
    found = 0;
    for (int c = CONTEXTS - 1; c >= 0 && found < LANES; c--)
      if (!context_used[c] && engine_awaiting_header[c]) begin
        discard_contexts[found] = c;
        found++;
      end
    if (found < LANES)
      fail("read-clear: fewer than four contexts left that wait for a header");
  endtask

  // Discarded payload symbols, one a lane
  task automatic discard_symbols(input logic [LANES-1:0] lanes);
    int slots [LANES];
    int beat [LANES];
    bit busy;
    for (int l = 0; l < LANES; l++) begin
      beat[l] = 0;
      slots[l] = lanes[l] ? directed_symbol(4'(KIND_SYMBOL), 7'(discard_contexts[l]), 4'd7) : -1;
    end
    do begin
      busy = 1'b0;
      for (int l = 0; l < LANES; l++)
        if (!lane_waiting(l)) begin
          if (slots[l] >= 0 && beat[l] < symbol_beats(symbol_t'(symbol_memory[slots[l]]))) begin
            present_symbol_beat(l, slots[l], beat[l]);
            beat[l]++;
          end else begin
            idle_lane(l);
          end
        end
      for (int l = 0; l < LANES; l++)
        busy |= bin_valid[l];
      if (busy)
        @(negedge clk);
    end while (busy);
  endtask

  // Request slots
  // Requests a whole number of phase steps apart meet clk at nearly the same phase: five reg_clk cycles are 28
  // clk cycles within 24 ps. The pool then performs them the same number of edges after the request.

  function automatic int phase_step_cycles();
    real best;
    real drift;
    int step;
    best = clk_period;
    step = 1;
    for (int n = 1; n <= 8; n++) begin
      drift = n * reg_clk_period;
      while (drift > clk_period / 2.0)
        drift -= clk_period;
      if (drift < 0.0)
        drift = -drift;
      if (drift < best) begin
        best = drift;
        step = n;
      end
    end
    return step;
  endfunction

  task automatic align_request();
    while ((reg_cycle - phase_origin) % phase_step != 0)
      @(negedge reg_clk);
  endtask

  task automatic settle();
    repeat (SETTLE_REG_CYCLES) @(negedge reg_clk);
  endtask

  // Access of a counter with a burst
  // The burst starts `offset` edges after the request, or before it for a negative offset: BURST_BEATS
  // illegal-tag beats in a row on the lanes of the mask, or a discarded symbol on each of them. Returns the
  // value read, the events that the ports saw and the edge of the burst's first beat from the request.

  task automatic burst_access(input logic write, input logic [7:0] address, input int offset,
                              input logic [LANES-1:0] lanes, output logic [31:0] value, output int events,
                              output int first_edge);
    longint seen;
    longint request;
    longint burst;

    @(negedge reg_clk);
    align_request();
    seen = counter_expected(address);
    fork
      // Request one phase step on
      begin
        repeat (phase_step) @(negedge reg_clk);
        request = cycle;
        register_access(write, address, $urandom, value);
      end

      // Burst
      begin
        repeat (offset + SWEEP_LEAD) @(posedge clk);
        @(negedge clk);
        burst = cycle + 1;
        if (address == REG_DISCARDED_SYMBOLS) begin
          discard_symbols(lanes);
        end else begin
          repeat (BURST_BEATS) illegal_step(lanes);
          lanes_drain();
        end
      end
    join
    settle();
    events = int'(counter_expected(address) - seen);
    first_edge = int'(burst - request);
  endtask

  // Read, write and read again
  // The three accesses meet the same burst at the same point of the clocks. Where the two reads return the
  // same share of it, the write was performed at the same edge after its request, so it must keep exactly the
  // rest: the events of its own cycle and later.

  task automatic bracket_sweep(input logic [7:0] address);
    logic [31:0] value;
    logic [31:0] kept;
    logic [LANES-1:0] lanes;
    longint pending;
    int first;
    int second;
    int events [3];
    int edge_offset;
    int judged;
    int all_read;
    int split;
    int all_left;
    string name;

    name = counter_name(address);
    judged = 0;
    all_read = 0;
    split = 0;
    all_left = 0;
    for (int offset = SWEEP_FIRST; offset < SWEEP_FIRST + SWEEP_OFFSETS; offset++) begin
      lanes = address == REG_DISCARDED_SYMBOLS ? {LANES{1'b1}} : LANES'(1) << ((offset - SWEEP_FIRST) % LANES);

      // First read
      pending = counter_expected(address);
      burst_access(1'b0, address, offset, lanes, value, events[0], edge_offset);
      first = int'(longint'(value) - pending);
      if (first < 0 || first > events[0])
        fail($sformatf("%s read %0d with %0d counted before the read and %0d events from edge %0d after the request",
                       name, value, pending, events[0], edge_offset));
      counter_taken(address, value);

      // Write, and what it kept
      burst_access(1'b1, address, offset, lanes, value, events[1], edge_offset);
      register_read(address, kept);
      if (int'(kept) > events[1])
        fail($sformatf("%s read %0d after a write with %0d events from edge %0d after the request", name, kept,
                       events[1], edge_offset));
      counter_taken(address, 32'(counter_expected(address)));

      // Second read
      pending = counter_expected(address);
      burst_access(1'b0, address, offset, lanes, value, events[2], edge_offset);
      second = int'(longint'(value) - pending);
      if (second < 0 || second > events[2])
        fail($sformatf("%s read %0d with %0d counted before the read and %0d events from edge %0d after the request",
                       name, value, pending, events[2], edge_offset));
      counter_taken(address, value);

      // Write judged against the reads
      if (first != second || events[0] != events[1] || events[1] != events[2])
        continue;
      judged++;
      if (int'(kept) != events[1] - first)
        fail({$sformatf("%s write with %0d events from edge %0d after the request left %0d, ", name, events[1],
                        edge_offset, kept),
              $sformatf("where reads at the same point returned %0d of them and left %0d", first, events[1] - first)});
      if (first == events[1])
        all_read++;
      else if (first == 0)
        all_left++;
      else
        split++;
    end

    note($sformatf("read-clear: %s sweep of %0d offsets, %0d judged: events all read %0d, split %0d, all left %0d",
                   name, SWEEP_OFFSETS, judged, all_read, split, all_left));
    if (all_read == 0 || all_left == 0)
      fail($sformatf("read-clear: the %s sweep never moved the events across the access", name));

    // Beats in a row on one lane are counted on edges in a row, so a split burst had one in the access's cycle
    if (address == REG_ILLEGAL_TAGS && split == 0)
      fail("read-clear: the ILLEGAL_TAGS sweep never split a burst, so no access met a tag in its own cycle");
  endtask

  // Reads in a row, illegal tags every cycle
  task automatic illegal_reads_in_a_row();
    logic [31:0] value;
    longint total;
    bit stop;
    int cycles;
    total = 0;
    cycles = 0;
    stop = 1'b0;
    fork
      begin
        for (int i = 0; i < ROW_READS; i++) begin
          register_read(REG_ILLEGAL_TAGS, value);
          if (longint'(value) > expected_illegal)
            fail($sformatf("ILLEGAL_TAGS read %0d, with %0d illegal tags seen since the read before", value,
                           expected_illegal));
          counter_taken(REG_ILLEGAL_TAGS, value);
          total += longint'(value);
        end
        stop = 1'b1;
      end
      begin
        @(negedge clk);
        while (!stop) begin
          illegal_step(LANES'($urandom_range(15)));
          cycles++;
        end
        lanes_drain();
      end
    join
    settle();
    total += expected_illegal;
    expect_counter(REG_ILLEGAL_TAGS, "ILLEGAL_TAGS after reads in a row with illegal tags in every cycle");
    note($sformatf("read-clear: %0d ILLEGAL_TAGS reads in a row over %0d cycles of illegal tags, %0d counted",
                   ROW_READS, cycles, total));
  endtask

  // Packet ends during traffic
  //
  // Each last word waits at the port until the bench lets it move, at a swept edge after a request for the
  // counter of its kind. Of every four packet ends of a kind, two meet a read, one moves freely so that the
  // counter holds a count, and one meets a write, which must clear that count and keep its own packet end at
  // most once. Between packet ends the counters of the traffic's illegal tags and discards are read in turn.

  task automatic paced_release(input longint release_edge);
    paced_release_edge = release_edge;
    while (last_word_cycle < paced_release_edge)
      @(negedge reg_clk);
  endtask

  task automatic read_clear_traffic();
    logic [31:0] value;
    logic [7:0] address;
    longint pending;
    longint request;
    int ends [2];
    int accesses [2];
    int included [2];
    int left [2];
    int writes [2];
    int offset;
    int other_reads;
    int slack;
    bit crc_ok;
    bit turn;

    ends = '{default: 0};
    accesses = '{default: 0};
    included = '{default: 0};
    left = '{default: 0};
    writes = '{default: 0};
    other_reads = 0;
    turn = 1'b0;
    output_paced = 1'b1;
    while (lanes_done < LANES || (group0_seen < group0_total && cycle - last_word_cycle < DRAIN_CYCLES)) begin
      if (out_valid && out_last) begin
        crc_ok = out_crc_ok;
        address = crc_ok ? REG_PACKETS_GOOD : REG_PACKETS_FAILED;
        ends[crc_ok]++;

        // Free packet end
        if (ends[crc_ok] % 4 == 3) begin
          paced_release(cycle + 1);
          @(negedge reg_clk);
          continue;
        end

        // Offsets 1 to PACED_OFFSETS in a spread order, so that a few packet ends reach both sides of the access
        offset = 1 + (5 * accesses[crc_ok]) % PACED_OFFSETS;
        accesses[crc_ok]++;
        pending = counter_expected(address);
        request = cycle;
        paced_release_edge = request + offset;

        // Write over a count
        if (ends[crc_ok] % 4 == 0) begin
          register_write(address, $urandom);
          paced_release(paced_release_edge);
          @(negedge reg_clk);
          register_read(address, value);
          if (value > 32'd1)
            fail({$sformatf("%s read %0d after a write that met a count of %0d ", counter_name(address), value,
                            pending),
                  $sformatf("and a last word moving %0d edges after the request", last_word_cycle - request)});
          counter_taken(address, 32'(counter_expected(address)));
          writes[crc_ok]++;
          @(negedge reg_clk);
          continue;
        end

        // Read
        register_read(address, value);
        paced_release(paced_release_edge);
        if (longint'(value) != pending && longint'(value) != pending + 1)
          fail({$sformatf("%s read %0d with %0d counted before the read ", counter_name(address), value, pending),
                $sformatf("and a last word moving %0d edges after the request", last_word_cycle - request)});
        if (longint'(value) == pending)
          left[crc_ok]++;
        else
          included[crc_ok]++;
        counter_taken(address, value);
      end else begin
        // Other counters
        // A discard is counted from its symbol's first beat, so a read may lead the model by a symbol a lane.
        address = turn ? REG_ILLEGAL_TAGS : REG_DISCARDED_SYMBOLS;
        register_read(address, value);
        slack = address == REG_DISCARDED_SYMBOLS ? LANES : 0;
        if (longint'(value) > counter_expected(address) + slack)
          fail($sformatf("%s read %0d during traffic, with %0d seen since the read before", counter_name(address),
                         value, counter_expected(address)));
        counter_taken(address, value);
        turn = !turn;
        other_reads++;
      end
      @(negedge reg_clk);
    end
    output_paced = 1'b0;

    note($sformatf("read-clear: good packet ends in the read %0d, left by it %0d, written over %0d",
                   included[1], left[1], writes[1]));
    note($sformatf("read-clear: failed packet ends in the read %0d, left by it %0d, written over %0d",
                   included[0], left[0], writes[0]));
    note($sformatf("read-clear: %0d reads of ILLEGAL_TAGS and DISCARDED_SYMBOLS during traffic", other_reads));
    if (included[1] == 0 || left[1] == 0 || included[0] == 0 || left[0] == 0 || writes[1] == 0 || writes[0] == 0)
      fail("read-clear: the packet ends of a kind never moved across a read, or never met a write");
  endtask

  // Sweeps after the traffic
  task automatic read_clear_sweeps();
    logic [31:0] value;

    phase_step = phase_step_cycles();
    phase_origin = reg_cycle;
    pick_discard_contexts();
    bracket_sweep(REG_ILLEGAL_TAGS);
    bracket_sweep(REG_DISCARDED_SYMBOLS);
    illegal_reads_in_a_row();

    // Reads that clear nothing
    @(negedge clk);
    send_illegal(5);
    discard_symbols({LANES{1'b1}});
    @(negedge reg_clk);
    expect_register(REG_REVISION, REVISION_VALUE, "REVISION with counts held");
    expect_register(REG_IDENTITY, IDENTITY_VALUE, "IDENTITY with counts held");
    register_read(REG_TABLE_ADDRESS, value);
    register_read(REG_TABLE_DATA, value);
    expect_counters("after reads of the other registers");
  endtask

  // Counter reads hit by a clk reset
  //
  // Before each cut the lanes send k illegal tags, so that the read meets a known count, and from the release
  // on they present illegal tags again, which move once the sweep has ended. A read acknowledged before the
  // sweep can end returns k, and one performed again after it returns no more than the tags since the sweep.
  // Two more reads, the first while the tags still move, return the rest, so that each tag comes out once.

  task automatic cut_counter_read(input int offset, inout int outcome [3]);
    int count;
    int open_cycles;
    logic [31:0] value;
    logic [31:0] next;
    logic [31:0] last;
    longint seen_at_ack;
    longint seen_at_next;
    realtime reset_time;
    realtime ack_time;
    realtime sweep_end;
    bit late;
    bit stop;

    // Known count, no packet in flight
    count = $urandom_range(8, 1);
    @(negedge clk);
    send_illegal(count);
    @(negedge reg_clk);
    settle();
    if (expected_illegal != longint'(count))
      fail($sformatf("reset sweep: %0d illegal tags seen before the cut, %0d sent", expected_illegal, count));

    open_cycles = -1;
    stop = 1'b0;
    fork
      // Cut read, then a read with tags moving
      begin
        register_access(1'b0, REG_ILLEGAL_TAGS, $urandom, value);
        seen_at_ack = expected_illegal;
        ack_time = reg_ack_rise_time;
        while (open_cycles < CUT_OPEN_CYCLES)
          @(negedge reg_clk);
        register_read(REG_ILLEGAL_TAGS, next);
        seen_at_next = expected_illegal;
        stop = 1'b1;
      end

      // Reset, then tags
      begin
        repeat (offset) @(negedge clk);
        reset_time = $realtime + clk_period / 4.0;
        pulse_clk_reset();
        open_cycles = 0;
        while (!stop) begin
          if (|bin_ready)
            open_cycles++;
          illegal_step(LANES'($urandom_range(15)));
        end
        lanes_drain();
      end
    join
    settle();
    register_read(REG_ILLEGAL_TAGS, last);
    sweep_end = clk_release_time + SWEEP_CYCLES * clk_period;

    // Cut read
    late = ack_time >= sweep_end;
    if (ack_time < reset_time)
      outcome[0]++;
    else if (!late)
      outcome[1]++;
    else
      outcome[2]++;
    if (!late && value !== 32'(count))
      fail({$sformatf("ILLEGAL_TAGS read %0d of a count of %0d with rst_n asserted %0d cycles into it, ", value, count,
                      offset),
            $sformatf("acknowledged %0.1f ns before the sweep end", sweep_end - ack_time)});
    if (late && longint'(value) > seen_at_ack)
      fail({$sformatf("ILLEGAL_TAGS read %0d with rst_n asserted %0d cycles into it, ", value, offset),
            $sformatf("acknowledged %0.1f ns after the sweep end with %0d tags since", ack_time - sweep_end,
                      seen_at_ack)});

    // Each tag since the sweep once
    if (!late)
      value = '0;
    if (longint'(value) + longint'(next) > seen_at_next ||
        longint'(value) + longint'(next) + longint'(last) != expected_illegal)
      fail({$sformatf("ILLEGAL_TAGS reads %0d, %0d and %0d after rst_n cut the first %0d cycles into it, ", value, next,
                      last, offset),
            $sformatf("with %0d tags since the sweep", expected_illegal)});
    expected_illegal = 0;
    last_progress_cycle = cycle;
  endtask

  // Counter reads hit by a register port reset
  //
  // reg_rst_n falls at a sweep of offsets from the request of a read that meets a known count k. With reg_req
  // dropped at the reset, a read that the clk domain had performed has lost k, and one that it had not seen
  // leaves k for the next read. With reg_req held through the reset, the read is acknowledged after the release
  // and returns k. The read after that returns 0 in every case.

  task automatic reg_cut_counter_read(input int offset, input bit hold_request, inout int outcome [4]);
    int count;
    int waited;
    logic [31:0] value;
    logic [31:0] next;
    bit acknowledged;
    bit done;

    // Known count
    count = $urandom_range(8, 1);
    @(negedge clk);
    send_illegal(count);
    @(negedge reg_clk);
    settle();
    if (expected_illegal != longint'(count))
      fail($sformatf("register reset sweep: %0d illegal tags seen before the cut, %0d sent", expected_illegal, count));

    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_address = REG_ILLEGAL_TAGS;
    reg_write_data = $urandom;
    acknowledged = 1'b0;
    done = 1'b0;
    value = '0;
    fork
      // Handshake until the reset
      begin
        while (!done && reg_rst_n) begin
          @(negedge reg_clk);
          if (!reg_rst_n)
            break;
          if (!acknowledged && reg_ack_sampled) begin
            acknowledged = 1'b1;
            value = reg_read_sampled;
            reg_req = 1'b0;
          end else if (acknowledged && !reg_ack_sampled) begin
            done = 1'b1;
          end
        end
      end

      // Reset between edges
      begin
        repeat (offset) @(posedge clk);
        #(clk_period / 4.0);
        reg_rst_n = 1'b0;
        if (!hold_request)
          reg_req = 1'b0;
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join

    // Held request
    if (reg_req) begin
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
        if (waited > REGISTER_TIMEOUT)
          fail($sformatf("read of ILLEGAL_TAGS held through reg_rst_n not acknowledged within %0d reg_clk cycles",
                         REGISTER_TIMEOUT));
      end while (!reg_ack_sampled);
      acknowledged = 1'b1;
      value = reg_read_sampled;
      reg_req = 1'b0;
    end
    waited = 0;
    while (reg_ack_sampled) begin
      @(negedge reg_clk);
      waited++;
      if (waited > REGISTER_TIMEOUT)
        fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", REGISTER_TIMEOUT));
    end
    @(negedge reg_clk);

    // Next reads
    register_read(REG_ILLEGAL_TAGS, next);
    if (acknowledged) begin
      outcome[hold_request ? 3 : 0]++;
      if (value !== 32'(count) || next !== 32'd0)
        fail({$sformatf("ILLEGAL_TAGS read %0d, then %0d, of a count of %0d ", value, next, count),
              $sformatf("with reg_rst_n asserted %0d cycles into a read, request held %0d", offset,
                        hold_request ? 1 : 0)});
    end else begin
      outcome[next == 32'd0 ? 2 : 1]++;
      if (next !== 32'(count) && next !== 32'd0)
        fail($sformatf("ILLEGAL_TAGS read %0d after reg_rst_n cut a read of a count of %0d %0d cycles into it", next,
                       count, offset));
      register_read(REG_ILLEGAL_TAGS, next);
      if (next !== 32'd0)
        fail($sformatf("ILLEGAL_TAGS read %0d the second time after reg_rst_n cut a read of a count of %0d", next,
                       count));
    end
    expected_illegal = 0;
    last_progress_cycle = cycle;
  endtask

  task automatic reg_cut_sweep();
    int outcome [4] = '{default: 0};
    realtime start;

    start = $realtime;
    @(negedge reg_clk);
    for (int offset = 0; offset < REG_CUT_OFFSETS; offset++) begin
      reg_cut_counter_read(offset, 1'b0, outcome);
      reg_cut_counter_read(offset, 1'b1, outcome);
    end
    expect_counters("after the register reset sweep");

    note({"register reset sweep: ILLEGAL_TAGS reads ",
          $sformatf("acknowledged before the reset %0d, not performed %0d, performed and lost %0d", outcome[0],
                    outcome[1], outcome[2])});
    note($sformatf("register reset sweep: %0d reads held through the reset, each returned its count once", outcome[3]));
    note($sformatf("register reset sweep: %0d resets in %0.1f us", 2 * REG_CUT_OFFSETS, ($realtime - start) / 1000.0));
    if (outcome[1] == 0 || outcome[2] == 0)
      fail("register reset sweep: no read cut by the reset kept its count, or none lost it");
  endtask

  // Requests raised during a register port reset
  //
  // The register port's reg_clk logic is in reset while reg_rst_n is low, so a request that rises then must not be
  // taken: the clk domain must not perform it and reg_ack must stay low. reg_rst_n falls between two edges, the
  // request rises one edge later, is held for three edges and withdrawn, and reg_rst_n is released two edges after
  // that. reg_req then stays low for a while, in which no acknowledge may come. A read of ILLEGAL_TAGS raised so
  // must leave a known count for the next read, and a write of TABLE_ADDRESS must leave the value before it. Each
  // is raised at the five phases of a phase step, so that the requests meet clk at every phase that the run can
  // give at 6.25 ns.

  localparam int RAISED_TAGS = 3;
  localparam int RAISED_HOLD_EDGES = 3;
  localparam int RAISED_RELEASE_EDGES = 2;
  localparam int RAISED_QUIET_CYCLES = 16;

  bit      raised_watch = 1'b0;
  realtime raised_release_time = 0.0;

  // Time from the last rising clk edge, which the bench's clock puts at clk_period / 2 and every period on
  function automatic real clk_phase(input realtime at);
    real offset;
    offset = at - clk_period / 2.0;
    return offset - clk_period * $floor(offset / clk_period);
  endfunction

  task automatic raise_in_reg_reset(input logic write, input logic [7:0] address, input logic [31:0] data,
                                    input string what, output real phase);
    @(negedge reg_clk);
    #(reg_clk_period / 4.0);
    reg_rst_n = 1'b0;
    raised_watch = 1'b1;
    fork
      // Request inside the reset, withdrawn before the release
      begin
        @(negedge reg_clk);
        reg_req = 1'b1;
        reg_write = write;
        reg_address = address;
        reg_write_data = data;
        phase = clk_phase($realtime);
        repeat (RAISED_HOLD_EDGES) @(negedge reg_clk);
        reg_req = 1'b0;
        reg_write = 1'($urandom);
        reg_address = 8'($urandom);
        reg_write_data = $urandom;
        repeat (RAISED_RELEASE_EDGES) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        raised_release_time = $realtime;
        repeat (RAISED_QUIET_CYCLES) @(negedge reg_clk);
        raised_watch = 1'b0;
      end

      // reg_ack low throughout
      begin
        while (raised_watch) begin
          if (reg_ack !== 1'b0 && !reg_rst_n)
            fail($sformatf("reg_ack high while reg_rst_n is low, with a %s raised during the reset", what));
          if (reg_ack !== 1'b0)
            fail($sformatf("reg_ack rose %0.1f ns after the reg_rst_n release, with reg_req low since a %s %s",
                           $realtime - raised_release_time, what, "raised and withdrawn during the reset"));
          @(reg_ack, reg_rst_n, raised_watch);
        end
      end
    join
  endtask

  // Illegal tags on bin0, one beat each, at SF 6, 13 and 6
  task automatic send_raised_tags();
    @(negedge clk);
    for (int i = 0; i < RAISED_TAGS; i++) begin
      present_illegal(0);
      bin_sf[0] = i % 2 == 0 ? 4'd6 : 4'd13;
      @(negedge clk);
      while (!lane_accepted[0])
        @(negedge clk);
    end
    idle_lane(0);
    @(negedge reg_clk);
    settle();
    if (expected_illegal != longint'(RAISED_TAGS))
      fail($sformatf("%0d illegal tags seen before the read raised during reg_rst_n, %0d sent", expected_illegal,
                     RAISED_TAGS));
  endtask

  task automatic reg_reset_raised_requests();
    logic [31:0] value;
    longint origin;
    int steps;
    real phase;
    string read_phases;
    string write_phases;

    // Known values: ILLEGAL_TAGS read to clear, TABLE_ADDRESS written and read back
    @(negedge reg_clk);
    expect_counter(REG_ILLEGAL_TAGS, "ILLEGAL_TAGS before the requests raised during reg_rst_n");
    register_write(REG_TABLE_ADDRESS, 32'h0000_0021);
    expect_register(REG_TABLE_ADDRESS, 32'h0000_0021, "TABLE_ADDRESS before the writes raised during reg_rst_n");

    steps = phase_step_cycles();
    origin = reg_cycle;
    read_phases = "";
    write_phases = "";
    for (int k = 0; k < steps; k++) begin
      // Read of a count of RAISED_TAGS
      send_raised_tags();
      while ((reg_cycle - origin) % steps != k)
        @(negedge reg_clk);
      raise_in_reg_reset(1'b0, REG_ILLEGAL_TAGS, $urandom, "read of ILLEGAL_TAGS", phase);
      register_read(REG_ILLEGAL_TAGS, value);
      if (value !== 32'(RAISED_TAGS))
        fail({$sformatf("ILLEGAL_TAGS read %0d after a read of it raised and withdrawn during reg_rst_n, ", value),
              $sformatf("which must leave the count of %0d (request %0.3f ns after a clk edge)", RAISED_TAGS, phase)});
      counter_taken(REG_ILLEGAL_TAGS, value);
      read_phases = {read_phases, k == 0 ? "" : ", ", $sformatf("%0.3f", phase)};

      // Write over TABLE_ADDRESS
      while ((reg_cycle - origin) % steps != k)
        @(negedge reg_clk);
      raise_in_reg_reset(1'b1, REG_TABLE_ADDRESS, 32'h0000_005A, "write of TABLE_ADDRESS", phase);
      register_read(REG_TABLE_ADDRESS, value);
      if (value !== 32'h0000_0021)
        fail({$sformatf("TABLE_ADDRESS read %08h after a write of 0000005a raised and withdrawn ", value),
              $sformatf("during reg_rst_n, which must leave 00000021 (request %0.3f ns after a clk edge)", phase)});
      write_phases = {write_phases, k == 0 ? "" : ", ", $sformatf("%0.3f", phase)};
    end
    expect_counter(REG_ILLEGAL_TAGS, "ILLEGAL_TAGS after the reads raised during reg_rst_n");

    note({$sformatf("reset_reg: %0d reads of ILLEGAL_TAGS (count %0d) and %0d writes of TABLE_ADDRESS ", steps,
                    RAISED_TAGS, steps),
          "raised during reg_rst_n and withdrawn before the release not taken, reg_ack low"});
    note({"reset_reg: those requests rose ", read_phases, " ns (reads) and ", write_phases,
          " ns (writes) after a rising clk edge"});
    last_progress_cycle = cycle;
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
    read_clear_tests = $test$plusargs("read_clear");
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
      if (read_clear_tests && test_name != "reset_clk" && test_name != "reset_reg")
        read_clear_traffic();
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
      read_counter(REG_DISCARDED_SYMBOLS, discarded_read);
      read_counter(REG_ILLEGAL_TAGS, illegal_read);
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
    if (test_name == "reset_clk")
      cut_access_sweep();
    if (read_clear_tests && test_name == "reset_reg") begin
      reg_cut_sweep();
      reg_reset_raised_requests();
    end else if (read_clear_tests && test_name != "reset_clk")
      read_clear_sweeps();

    note($sformatf("test=%s: %0d words checked, %0d exact, %0d clk resets during traffic", test_name, words_seen,
                   group0_seen, mid_run_resets));
    note("BENCH PASS");
    $finish;
  end

endmodule
