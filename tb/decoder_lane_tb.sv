// Self-checking testbench of the decoder lane, with a model of the top's side of every lane port
module decoder_lane_tb;

  import decoder_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_SYMBOLS = 32768;
  localparam int MAX_WORDS = 65536;
  localparam int MAX_CHECKS = 1024;
  localparam int MAX_BINS = 4096;

  localparam int KIND_SYMBOL = 0;
  localparam int KIND_MARKER = 2;

  // Edges from the read transfer to the lane's capture of the word, without contention
  localparam int READ_LATENCY = 5;

  localparam int RESET_CYCLES = 6;

  // Cycles that bin_ready may lag the word register: it falls only once a second finished symbol waits for it
  localparam int BIN_STALL_SLACK = 3;
  localparam int DRAIN_CYCLES = 20000;
  localparam int QUIET_CYCLES = 300;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam longint RUN_LIMIT_CYCLES = 1500000;

  localparam int PORT_WRITE = 0;
  localparam int PORT_READ = 1;
  localparam int PORT_DONE = 2;
  localparam int PORT_PACKET = 3;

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

  // One grant of the context engine, consumed by the lane's next word
  typedef struct packed {
    logic [15:0] line;
    logic [6:0]  packet_context;
    logic        half;
    logic [2:0]  column;
    logic        discard;
    logic        completes;
    logic [3:0]  sf;
    logic [1:0]  rate;
    logic        header;
    logic [63:0] word;
  } grant_t;

  typedef struct packed {
    logic [15:0] line;
    logic [6:0]  packet_context;
    logic        half;
    logic [3:0]  sf;
    logic [1:0]  rate;
    logic        header;
  } block_t;

  typedef struct packed {
    longint      due;
    logic [63:0] data;
  } read_return_t;

  // Clock and reset

  real clk_period = 7.142;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Design under test

  logic        bin_valid = 1'b0;
  logic [31:0] bin_magnitude = '0;
  logic        bin_first = 1'b0;
  logic [3:0]  bin_sf = '0;
  logic        bin_header = 1'b0;
  logic        wr_ready = 1'b1;
  logic        blk_valid = 1'b0;
  logic [6:0]  blk_context = '0;
  logic        blk_half = 1'b0;
  logic [3:0]  blk_sf = '0;
  logic [1:0]  blk_rate = '0;
  logic        blk_header = 1'b0;
  logic [63:0] blk_state = '0;
  logic        rd_ready = 1'b1;
  logic        rd_data_valid = 1'b0;
  logic [63:0] rd_data = '0;
  logic        done_ready = 1'b1;
  logic        pkt_ready = 1'b1;

  wire         bin_ready;
  wire         wr_valid;
  wire  [63:0] wr_data;
  wire         blk_ready;
  wire         rd_valid;
  wire  [2:0]  rd_bank;
  wire  [7:0]  rd_row;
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
  wire  [3:0]  scan_out;

  decoder_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .bin_valid     (bin_valid),
    .bin_ready     (bin_ready),
    .bin_magnitude (bin_magnitude),
    .bin_first     (bin_first),
    .bin_sf        (bin_sf),
    .bin_header    (bin_header),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .blk_valid     (blk_valid),
    .blk_ready     (blk_ready),
    .blk_context   (blk_context),
    .blk_half      (blk_half),
    .blk_sf        (blk_sf),
    .blk_rate      (blk_rate),
    .blk_header    (blk_header),
    .blk_state     (blk_state),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_bank       (rd_bank),
    .rd_row        (rd_row),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .done_valid    (done_valid),
    .done_ready    (done_ready),
    .done_block    (done_block),
    .done_context  (done_context),
    .done_half     (done_half),
    .done_state    (done_state),
    .pkt_valid     (pkt_valid),
    .pkt_ready     (pkt_ready),
    .pkt_data      (pkt_data),
    .pkt_context   (pkt_context),
    .pkt_word      (pkt_word),
    .pkt_last      (pkt_last),
    .pkt_crc_ok    (pkt_crc_ok),
    .pkt_block_end (pkt_block_end)
  );

  // Run settings

  string test_name = "";
  string case_name = "";
  int    seed = 1;
  int    stream = -1;
  int    bin_gap_percent = 0;
  int    descriptor_gap_percent = 0;
  int    stall_percent [4] = '{default: 0};
  int    stall_longest [4] = '{default: 0};
  int    read_delay_max = 0;
  int    done_hold_percent = 0;
  int    packet_long_stall = 0;
  int    packet_long_every = 0;
  bit    reset_at_marker = 1'b0;

  // Case data

  logic [127:0] symbol_memory   [MAX_SYMBOLS];
  logic [63:0]  expected_memory [MAX_WORDS];
  logic [127:0] table_memory    [MAX_CHECKS];
  int           symbol_count = 0;
  int           word_count = 0;
  int           table_count = 0;
  int           lane_lines [$];
  bit           selected        [CONTEXTS];
  int           context_words   [CONTEXTS][$];
  int           context_position [CONTEXTS];
  int           last_symbol     [CONTEXTS];
  int           group0_total = 0;
  int           group0_seen = 0;
  int           marker_count = 0;
  bit           state_expected  [MAX_SYMBOLS];
  logic [63:0]  state_of_line   [MAX_SYMBOLS];
  int           state_checks = 0;

  // Model of the top: context engine, banks, ready queue, context table

  bit          awaiting_header [CONTEXTS];
  bit          fill_header     [CONTEXTS];
  bit          fill_half       [CONTEXTS];
  int          fill_column     [CONTEXTS];
  bit          write_pending   [CONTEXTS];
  bit          half_busy       [CONTEXTS][2];
  logic [63:0] bank_memory     [BANKS][256];
  logic [63:0] context_table   [CONTEXTS];
  grant_t      grants [$];
  block_t      ready_blocks [$];
  read_return_t read_returns [$];
  int          discarded_symbols = 0;

  // Block in the lane, from its descriptor to its done and block-end beats

  bit          block_busy = 1'b0;
  block_t      block;
  int          block_columns = 0;
  bit          block_requested [8];
  int          block_reads = 0;
  int          block_returns = 0;
  longint      block_last_return = 0;
  bit          block_fetched = 1'b0;
  bit          block_decoded = 1'b0;
  bit          block_ended = 1'b0;
  int          blocks_taken = 0;
  int          block_beats = 0;
  int          block_words = 0;
  int          most_block_beats = 0;

  // Driver and monitor state

  bit     early_reset_done = 1'b0;
  bit     bin_accepted = 1'b0;
  bit     bin_last_beat = 1'b0;
  int     symbols_in = 0;
  int     words_out = 0;
  longint two_words_cycle = 0;
  longint release_cycle = 0;
  bit     in_reset = 1'b1;
  bit     descriptor_shown = 1'b0;
  longint cycle = 0;
  longint last_progress_cycle = 0;
  longint first_beat_cycle = -1;
  longint last_word_cycle = -1;
  longint ready_high_until = 0;
  longint done_hold_until = 0;
  bit     done_hold_block = 1'b0;
  longint packet_stall_until = 0;
  int     stall_left [4] = '{default: 0};
  int     words_seen = 0;
  int     beats_seen = 0;
  int     long_packet_stalls = 0;
  int     done_holds = 0;
  int     full_done_register = 0;
  int     resets_applied = 0;
  longint bin_stall_cycles = 0;
  logic   previous_rst_n = 1'b0;

  bit          write_pending_hold = 1'b0;
  logic [63:0] write_held;
  bit          read_pending_hold = 1'b0;
  logic [10:0] read_held;
  bit          done_pending_hold = 1'b0;
  logic [73:0] done_held;
  bit          packet_pending_hold = 1'b0;
  logic [43:0] packet_held;

  // Failure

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

  // Bin magnitudes and the symbol's word

  logic [15:0] symbol_bins [MAX_BINS];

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

  // Fills symbol_bins and returns the word of kept LLRs, as the specification's "Soft demapping" defines it
  function automatic logic [63:0] prepare_symbol(input symbol_t symbol);
    int bin_count;
    int maximum_one [12];
    int maximum_zero [12];
    int difference;
    int llr;
    int kept;
    logic [31:0] state;
    logic [11:0] value;
    logic [63:0] word;

    bin_count = 1 << symbol.sf;
    state = symbol.seed;
    for (int b = 0; b < 12; b++) begin
      maximum_one[b] = 0;
      maximum_zero[b] = 0;
    end
    for (int k = 0; k < bin_count; k++) begin
      state = xorshift(state);
      symbol_bins[k] = bin_value(symbol, k, state);
      value = 12'((k - 1 + bin_count) % bin_count);
      value = value ^ (value >> 1);
      for (int b = 0; b < int'(symbol.sf); b++)
        if (value[b])
          maximum_one[b] = int'(symbol_bins[k]) > maximum_one[b] ? int'(symbol_bins[k]) : maximum_one[b];
        else
          maximum_zero[b] = int'(symbol_bins[k]) > maximum_zero[b] ? int'(symbol_bins[k]) : maximum_zero[b];
    end

    word = '0;
    kept = 0;
    for (int b = symbol.header ? 2 : 0; b < int'(symbol.sf); b++) begin
      difference = maximum_one[b] - maximum_zero[b];
      llr = difference >>> LLR_SHIFT;
      llr = llr > 15 ? 15 : llr < -16 ? -16 : llr;
      word[5 * kept +: 5] = 5'(llr);
      kept++;
    end
    return word;
  endfunction

  function automatic int block_columns_of(input logic header, input logic [1:0] rate);
    return header ? 8 : 5 + int'(rate);
  endfunction

  // Context engine
  //
  // The grant rules of the specification ("Context engine") for one lane. A grant waits for the context's previous
  // word and, at column 0, for the fill half to be free.

  function automatic void engine_reset();
    for (int c = 0; c < CONTEXTS; c++) begin
      awaiting_header[c] = 1'b1;
      fill_header[c] = 1'b0;
      fill_half[c] = 1'b0;
      fill_column[c] = 0;
      write_pending[c] = 1'b0;
      half_busy[c][0] = 1'b0;
      half_busy[c][1] = 1'b0;
      context_table[c] = '0;
    end
    grants.delete();
    ready_blocks.delete();
    read_returns.delete();
  endfunction

  function automatic bit grant_possible(input symbol_t symbol);
    int c;
    c = int'(symbol.packet_context);
    if (write_pending[c])
      return 1'b0;
    if (awaiting_header[c] && !symbol.header)
      return 1'b1;
    if (!symbol.header && fill_header[c] && fill_column[c] != 0)
      return 1'b1;
    return fill_column[c] != 0 || !half_busy[c][fill_half[c]];
  endfunction

  function automatic void grant(input symbol_t symbol, input int line, input logic [63:0] word);
    int c;
    grant_t entry;
    c = int'(symbol.packet_context);
    entry = '0;
    entry.line = 16'(line);
    entry.packet_context = symbol.packet_context;
    entry.sf = symbol.sf;
    entry.rate = symbol.rate;
    entry.header = symbol.header;
    entry.word = word;

    if (awaiting_header[c] && !symbol.header) begin
      entry.discard = 1'b1;
      discarded_symbols++;
      grants.push_back(entry);
      return;
    end

    if (symbol.header && (!fill_header[c] || fill_column[c] == 0)) begin
      fill_header[c] = 1'b1;
      fill_column[c] = 0;
      awaiting_header[c] = 1'b0;
    end else if (!symbol.header && fill_header[c] && fill_column[c] != 0) begin
      half_busy[c][fill_half[c]] = 1'b0;
      fill_header[c] = 1'b0;
      fill_column[c] = 0;
      awaiting_header[c] = 1'b1;
      entry.discard = 1'b1;
      discarded_symbols++;
      grants.push_back(entry);
      return;
    end

    if (fill_column[c] == 0) begin
      half_busy[c][fill_half[c]] = 1'b1;
      fill_header[c] = symbol.header;
    end
    entry.half = fill_half[c];
    entry.column = 3'(fill_column[c]);
    write_pending[c] = 1'b1;
    fill_column[c]++;
    if (fill_column[c] == block_columns_of(symbol.header, symbol.rate)) begin
      entry.completes = 1'b1;
      fill_column[c] = 0;
      fill_half[c] = !fill_half[c];
    end
    grants.push_back(entry);
  endfunction

  // Case loading
  //
  // The lane takes whole contexts, those whose first symbol is on the run's stream of the case or all of them.
  // Illegal tags and stray beats never reach a lane, since the top's station drops them.

  task automatic load_case();
    string directory;
    int first_stream [CONTEXTS];
    symbol_t symbol;
    word_t word;
    int file;

    directory = {"tests/cases/", case_name};
    for (int i = 0; i < MAX_SYMBOLS; i++) begin
      symbol_memory[i] = '0;
      state_expected[i] = 1'b0;
    end
    for (int i = 0; i < MAX_WORDS; i++)
      expected_memory[i] = '0;
    $readmemh({directory, "/symbols.hex"}, symbol_memory);
    $readmemh({directory, "/expected.hex"}, expected_memory);

    symbol_count = -1;
    for (int i = 0; i < MAX_SYMBOLS; i++)
      if (&symbol_memory[i]) begin
        symbol_count = i;
        break;
      end
    if (symbol_count < 0)
      fail({directory, "/symbols.hex is missing or has no end marker"});
    word_count = -1;
    for (int i = 0; i < MAX_WORDS; i++)
      if (&expected_memory[i]) begin
        word_count = i;
        break;
      end
    if (word_count < 0)
      fail({directory, "/expected.hex is missing or has no end marker"});

    for (int c = 0; c < CONTEXTS; c++) begin
      first_stream[c] = -1;
      selected[c] = 1'b0;
      context_position[c] = 0;
      last_symbol[c] = -1;
    end
    for (int i = 0; i < symbol_count; i++) begin
      symbol = symbol_t'(symbol_memory[i]);
      if (symbol.kind == KIND_SYMBOL && first_stream[symbol.packet_context] < 0)
        first_stream[symbol.packet_context] = int'(symbol.lane);
    end
    for (int c = 0; c < CONTEXTS; c++)
      selected[c] = first_stream[c] >= 0 && (stream < 0 || first_stream[c] == stream);

    for (int i = 0; i < symbol_count; i++) begin
      symbol = symbol_t'(symbol_memory[i]);
      if (symbol.kind == KIND_MARKER) begin
        lane_lines.push_back(i);
        marker_count++;
      end else if (symbol.kind == KIND_SYMBOL && selected[symbol.packet_context]) begin
        if (symbol.sf < 4'(MIN_SF) || symbol.sf > 4'(MAX_SF))
          fail($sformatf("symbols.hex line %0d: symbol with SF %0d", i + 1, symbol.sf));
        lane_lines.push_back(i);
        last_symbol[symbol.packet_context] = i;
      end
    end
    if (lane_lines.size() == 0)
      fail("the run selects no symbol");

    for (int i = 0; i < word_count; i++) begin
      word = word_t'(expected_memory[i]);
      if (word.group > 4'd1 || word.packet_context[7])
        fail($sformatf("expected.hex line %0d: group %0d, context %0d", i + 1, word.group, word.packet_context));
      if (!selected[word.packet_context[6:0]])
        continue;
      context_words[word.packet_context[6:0]].push_back(i);
      if (word.group == 4'd0)
        group0_total++;
    end

    // Decoder states after given blocks
    file = $fopen({directory, "/table.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      for (int k = 0; k < MAX_CHECKS; k++)
        table_memory[k] = '0;
      $readmemh({directory, "/table.hex"}, table_memory);
      for (int k = 0; k < MAX_CHECKS && !(&table_memory[k]); k++) begin
        symbol = symbol_t'(symbol_memory[int'(table_memory[k][111:96])]);
        if (symbol.kind != KIND_SYMBOL || symbol.packet_context != table_memory[k][70:64])
          fail($sformatf("table.hex line %0d names no symbol of context %0d", k + 1, table_memory[k][70:64]));
        if (!selected[symbol.packet_context])
          continue;
        state_expected[int'(table_memory[k][111:96])] = 1'b1;
        state_of_line[int'(table_memory[k][111:96])] = table_memory[k][63:0];
        table_count++;
      end
    end

    note($sformatf("test=%s: case %s, %0d of %0d lines, %0d expected words (%0d exact), %0d decoder states",
                   test_name, case_name, lane_lines.size(), symbol_count, word_count_selected(), group0_total,
                   table_count));
  endtask

  function automatic int word_count_selected();
    int total;
    total = 0;
    for (int c = 0; c < CONTEXTS; c++)
      total += context_words[c].size();
    return total;
  endfunction

  // Reset of the lane and of the top's side

  task automatic apply_reset();
    #(clk_period / 4.0);
    note($sformatf("reset at cycle %0d: %0d words due from the lane, %0d blocks ready, %0s block in the lane", cycle,
                   grants.size(), ready_blocks.size(), block_busy ? "a" : "no"));
    rst_n = 1'b0;
    in_reset = 1'b1;
    forget_traffic();
    ready_high_until = cycle + RESET_CYCLES + 3;
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      random_bins(1'b1);
    end
    forget_traffic();
    resets_applied++;
    release_reset();
  endtask

  // Released just after a falling edge, once the drivers of that edge have run, so that no random valid from the
  // reset cycles is left for the first cycle after it
  task automatic release_reset();
    #(clk_period / 8.0);
    blk_valid = 1'b0;
    rd_data_valid = 1'b0;
    rst_n = 1'b1;
    in_reset = 1'b0;
    release_cycle = cycle;
  endtask

  function automatic void forget_traffic();
    word_t word;
    engine_reset();
    block_busy = 1'b0;
    descriptor_shown = 1'b0;
    symbols_in = 0;
    words_out = 0;
    done_hold_block = 1'b0;
    packet_stall_until = 0;
    for (int c = 0; c < CONTEXTS; c++)
      while (context_position[c] < context_words[c].size()) begin
        word = word_t'(expected_memory[context_words[c][context_position[c]]]);
        if (word.group != 4'd1)
          break;
        context_position[c]++;
      end
  endfunction

  // Bin station
  //
  // Values change on falling edges. Between beats, and on every beat after a symbol's first, the tag lines carry
  // random values, and in reset the valid line does too.

  task automatic random_bins(input bit random_valid);
    bin_valid = random_valid ? 1'($urandom) : 1'b0;
    bin_magnitude = $urandom;
    bin_first = 1'($urandom);
    bin_sf = 4'($urandom);
    bin_header = 1'($urandom);
  endtask

  // In a run with a reset marker, a first reset falls inside a symbol of a packet that the marker cuts anyway, at a
  // moment when the lane holds a block that has not ended, past half the way to the marker
  function automatic bit early_reset_due(input int position);
    int marker_position;
    symbol_t symbol;
    if (!reset_at_marker || early_reset_done)
      return 1'b0;
    marker_position = 0;
    foreach (lane_lines[p]) begin
      symbol = symbol_t'(symbol_memory[lane_lines[p]]);
      if (symbol.kind == KIND_MARKER) begin
        marker_position = p;
        break;
      end
    end
    return position >= marker_position / 2 && position < marker_position && block_busy && !block_ended;
  endfunction

  task automatic send_symbols();
    int index;
    int beats;
    bit after_reset;
    symbol_t symbol;
    logic [63:0] word;

    after_reset = 1'b0;
    foreach (lane_lines[position]) begin
      index = lane_lines[position];
      symbol = symbol_t'(symbol_memory[index]);

      if (symbol.kind == KIND_MARKER) begin
        if (!reset_at_marker)
          fail("reset marker in a case whose run applies no reset");
        random_bins(1'b0);
        apply_reset();
        after_reset = 1'b1;
        continue;
      end

      // The first symbol after a reset is presented in the first cycle after the release
      if (!after_reset)
        repeat (int'(symbol.gap)) begin
          random_bins(1'b0);
          @(negedge clk);
        end

      word = prepare_symbol(symbol);
      beats = (1 << symbol.sf) / BINS_PER_CYCLE;
      for (int beat = 0; beat < beats; beat++) begin
        while (!after_reset && bin_gap_percent > 0 && $urandom_range(99) < bin_gap_percent) begin
          random_bins(1'b0);
          @(negedge clk);
        end
        after_reset = 1'b0;

        if (early_reset_due(position)) begin
          random_bins(1'b0);
          apply_reset();
          early_reset_done = 1'b1;
          after_reset = 1'b1;
          break;
        end

        // The station holds the last beat until the engine grants the symbol's column
        if (beat == beats - 1) begin
          while (!grant_possible(symbol)) begin
            random_bins(1'b0);
            @(negedge clk);
          end
          grant(symbol, index, word);
        end

        bin_valid = 1'b1;
        bin_magnitude = {symbol_bins[2 * beat + 1], symbol_bins[2 * beat]};
        bin_first = beat == 0;
        bin_last_beat = beat == beats - 1;
        bin_sf = beat == 0 ? symbol.sf : 4'($urandom);
        bin_header = beat == 0 ? symbol.header : 1'($urandom);
        @(negedge clk);
        while (!bin_accepted) begin
          bin_stall_cycles++;
          @(negedge clk);
        end
      end
    end
    random_bins(1'b0);
  endtask

  // Block dispatch
  //
  // The oldest ready block is presented once its context has no block in the lane, with the state from the table.
  // It may be presented while the lane still holds another context's block.

  always @(negedge clk) begin
    if (in_reset || !rst_n) begin
      blk_valid = 1'($urandom);
      descriptor_shown = 1'b0;
    end else if (!descriptor_shown) begin
      blk_valid = 1'b0;
      if (ready_blocks.size() > 0 && !(block_busy && block.packet_context == ready_blocks[0].packet_context) &&
          !(descriptor_gap_percent > 0 && $urandom_range(99) < descriptor_gap_percent)) begin
        blk_valid = 1'b1;
        blk_context = ready_blocks[0].packet_context;
        blk_half = ready_blocks[0].half;
        blk_sf = ready_blocks[0].sf;
        blk_rate = ready_blocks[0].rate;
        blk_header = ready_blocks[0].header;
        blk_state = context_table[ready_blocks[0].packet_context];
        descriptor_shown = 1'b1;
      end
    end
    if (!blk_valid) begin
      blk_context = 7'($urandom);
      blk_half = 1'($urandom);
      blk_sf = 4'($urandom);
      blk_rate = 2'($urandom);
      blk_header = 1'($urandom);
      blk_state = {$urandom, $urandom};
    end
  end

  // Read return, in request order

  always @(negedge clk) begin
    if (read_returns.size() > 0 && read_returns[0].due == cycle + 1) begin
      rd_data_valid = 1'b1;
      rd_data = read_returns[0].data;
      read_returns.pop_front();
    end else begin
      rd_data_valid = 1'b0;
      rd_data = {$urandom, $urandom};
    end
  end

  // Readies

  function automatic bit random_ready(input int port);
    if (stall_left[port] > 0) begin
      stall_left[port]--;
      return 1'b0;
    end
    if (stall_percent[port] > 0 && $urandom_range(99) < stall_percent[port]) begin
      stall_left[port] = $urandom_range(stall_longest[port]);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    if (cycle <= ready_high_until) begin
      wr_ready = 1'b1;
      rd_ready = 1'b1;
      done_ready = 1'b1;
      pkt_ready = 1'b1;
    end else begin
      wr_ready = random_ready(PORT_WRITE);
      rd_ready = random_ready(PORT_READ);
      done_ready = random_ready(PORT_DONE) && !done_hold_block && cycle >= done_hold_until;
      pkt_ready = random_ready(PORT_PACKET) && cycle >= packet_stall_until;
    end
  end

  // Monitor
  //
  // Runs on rising edges, before the lane's flops update, so it sees the values that the edge takes.

  function automatic void take_word(input logic [63:0] data);
    grant_t entry;
    int c;
    if (grants.size() == 0)
      fail($sformatf("wr_ word %016h with no symbol granted", data));
    entry = grants.pop_front();
    words_out++;
    if (data !== entry.word)
      fail($sformatf("wr_data of symbols.hex line %0d (context %0d, SF %0d, header %0d): expected %016h, seen %016h",
                     entry.line + 1, entry.packet_context, entry.sf, entry.header, entry.word, data));
    if (entry.discard)
      return;
    c = int'(entry.packet_context);
    bank_memory[c % BANKS][{entry.packet_context[6:3], entry.half, entry.column}] = data;
    write_pending[c] = 1'b0;
    if (entry.completes)
      ready_blocks.push_back('{line: entry.line, packet_context: entry.packet_context, half: entry.half,
                               sf: entry.sf, rate: entry.rate, header: entry.header});
  endfunction

  function automatic void take_descriptor();
    if (block_busy)
      fail($sformatf("blk_ready with context %0d's block still in the lane (done beat %0s, block-end beat %0s)",
                     block.packet_context, block_decoded ? "sent" : "not sent", block_ended ? "sent" : "not sent"));
    block = ready_blocks.pop_front();
    block_busy = 1'b1;
    block_columns = block_columns_of(block.header, block.rate);
    for (int i = 0; i < 8; i++)
      block_requested[i] = 1'b0;
    block_reads = 0;
    block_returns = 0;
    block_fetched = 1'b0;
    block_decoded = 1'b0;
    block_ended = 1'b0;
    block_beats = 0;
    block_words = 0;
    blocks_taken++;
    descriptor_shown = 1'b0;

    if (done_hold_percent > 0 && $urandom_range(99) < done_hold_percent) begin
      done_hold_block = 1'b1;
      done_holds++;
    end
    if (packet_long_every > 0 && blocks_taken % packet_long_every == 3) begin
      packet_stall_until = cycle + packet_long_stall;
      long_packet_stalls++;
    end
  endfunction

  function automatic void take_read(input logic [2:0] bank, input logic [7:0] row);
    read_return_t entry;
    if (!block_busy || block_reads == block_columns)
      fail($sformatf("read of bank %0d row %0d with no word of a block to fetch", bank, row));
    if (bank != block.packet_context[2:0] || row[7:4] != block.packet_context[6:3] || row[3] != block.half ||
        int'(row[2:0]) >= block_columns || block_requested[row[2:0]])
      fail($sformatf("read of bank %0d row %02h for context %0d half %0d, %0d columns (column %0d read %0s)", bank,
                     row, block.packet_context, block.half, block_columns, row[2:0],
                     block_requested[row[2:0]] ? "before" : "not yet"));
    block_requested[row[2:0]] = 1'b1;
    block_reads++;
    entry.due = cycle + READ_LATENCY + (read_delay_max > 0 ? $urandom_range(read_delay_max) : 0);
    if (read_returns.size() > 0 && entry.due <= read_returns[read_returns.size() - 1].due)
      entry.due = read_returns[read_returns.size() - 1].due + 1;
    entry.data = bank_memory[bank][row];
    read_returns.push_back(entry);
  endfunction

  function automatic void finish_block();
    if (block_decoded && block_ended)
      block_busy = 1'b0;
  endfunction

  function automatic void take_done(input logic block_done, input logic [6:0] done_for, input logic half,
                                    input logic [63:0] state);
    if (!block_busy || done_for != block.packet_context || half != block.half)
      fail($sformatf("done beat (block %0d) for context %0d half %0d, lane holds %0s context %0d half %0d",
                     block_done, done_for, half, block_busy ? "" : "no block, last", block.packet_context,
                     block.half));
    if (!block_done) begin
      if (block_fetched || block_returns != block_columns || block_last_return >= cycle)
        fail($sformatf("fetch-done beat for context %0d after %0d of %0d words returned%0s", done_for,
                       block_returns, block_columns, block_fetched ? ", for the second time" : ""));
      block_fetched = 1'b1;
      half_busy[done_for][half] = 1'b0;
      return;
    end

    if (!block_fetched || block_decoded)
      fail($sformatf("block-done beat for context %0d %0s", done_for,
                     block_decoded ? "for the second time" : "before its fetch-done beat"));
    block_decoded = 1'b1;
    context_table[done_for] = state;
    if (state_expected[block.line]) begin
      if (state !== state_of_line[block.line])
        fail($sformatf("done_state of context %0d after symbols.hex line %0d: expected %016h, seen %016h", done_for,
                       block.line + 1, state_of_line[block.line], state));
      state_checks++;
    end
    finish_block();
  endfunction

  function automatic void take_packet_beat(input logic [6:0] beat_context, input logic [31:0] data, input logic word,
                                           input logic last, input logic crc_ok, input logic block_end);
    word_t expected;
    int c;
    c = int'(beat_context);
    if (!block_busy || block_ended || beat_context != block.packet_context)
      fail($sformatf("pkt_ beat for context %0d (word %0d, block end %0d) while the lane holds %0s%0d", c, word,
                     block_end, block_busy && !block_ended ? "context " : "no block, last context ",
                     block.packet_context));
    if (!word && (last || !block_end || block_words > 0))
      fail($sformatf("pkt_ beat for context %0d with no word, last %0d, block end %0d, after %0d words of the block", c,
                     last, block_end, block_words));
    beats_seen++;
    block_beats++;
    most_block_beats = block_beats > most_block_beats ? block_beats : most_block_beats;

    if (word) begin
      if (context_position[c] >= context_words[c].size())
        fail($sformatf("context %0d: word %08h (last %0d) beyond the %0d expected", c, data, last,
                       context_words[c].size()));
      expected = word_t'(expected_memory[context_words[c][context_position[c]]]);
      if (data !== expected.data || last !== expected.last || (expected.last && crc_ok !== expected.crc_ok))
        fail($sformatf("context %0d word %0d: expected %08h last %0d crc_ok %0d, seen %08h last %0d crc_ok %0d", c,
                       context_position[c], expected.data, expected.last, expected.crc_ok, data, last, crc_ok));
      context_position[c]++;
      block_words++;
      words_seen++;
      if (expected.group == 4'd0)
        group0_seen++;
      last_word_cycle = cycle;
    end

    if (block_end) begin
      block_ended = 1'b1;
      if (done_hold_block) begin
        done_hold_block = 1'b0;
        done_hold_until = cycle + $urandom_range(40);
      end
      finish_block();
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    bin_accepted = 1'b0;

    // No valid from the lane after an edge in reset
    if (!previous_rst_n && (wr_valid !== 1'b0 || rd_valid !== 1'b0 || done_valid !== 1'b0 || pkt_valid !== 1'b0)
        && cycle > 2)
      fail($sformatf("valid after a reset edge: wr %0d rd %0d done %0d pkt %0d", wr_valid, rd_valid, done_valid,
                     pkt_valid));

    // Beats hold while not ready
    if (previous_rst_n) begin
      if (write_pending_hold && (wr_valid !== 1'b1 || wr_data !== write_held))
        fail($sformatf("wr_ changed while wr_ready was low: %016h, now valid %0d data %016h", write_held, wr_valid,
                       wr_data));
      if (read_pending_hold && (rd_valid !== 1'b1 || {rd_bank, rd_row} !== read_held))
        fail($sformatf("rd_ changed while rd_ready was low: bank %0d row %02h, now valid %0d bank %0d row %02h",
                       read_held[10:8], read_held[7:0], rd_valid, rd_bank, rd_row));
      if (done_pending_hold && (done_valid !== 1'b1 || {done_block, done_context, done_half, done_state} !== done_held))
        fail($sformatf("done_ changed while done_ready was low: %019h, now valid %0d %019h", done_held, done_valid,
                       {done_block, done_context, done_half, done_state}));
      if (packet_pending_hold && (pkt_valid !== 1'b1 || {pkt_data, pkt_context, pkt_word, pkt_last, pkt_crc_ok,
                                                         pkt_block_end} !== packet_held))
        fail($sformatf("pkt_ changed while pkt_ready was low: %011h, now valid %0d %011h", packet_held, pkt_valid,
                       {pkt_data, pkt_context, pkt_word, pkt_last, pkt_crc_ok, pkt_block_end}));
    end
    write_pending_hold = rst_n && wr_valid && !wr_ready;
    write_held = wr_data;
    read_pending_hold = rst_n && rd_valid && !rd_ready;
    read_held = {rd_bank, rd_row};
    done_pending_hold = rst_n && done_valid && !done_ready;
    done_held = {done_block, done_context, done_half, done_state};
    packet_pending_hold = rst_n && pkt_valid && !pkt_ready;
    packet_held = {pkt_data, pkt_context, pkt_word, pkt_last, pkt_crc_ok, pkt_block_end};

    // Transfers
    if (rst_n && !in_reset) begin
      if (bin_valid && !bin_ready && cycle > release_cycle + BIN_STALL_SLACK &&
          cycle - two_words_cycle > BIN_STALL_SLACK)
        fail($sformatf("bin_ready low with %0d finished symbol waiting for the word register", symbols_in - words_out));
      if (bin_valid && bin_ready) begin
        bin_accepted = 1'b1;
        if (bin_last_beat)
          symbols_in++;
        last_progress_cycle = cycle;
        if (first_beat_cycle < 0)
          first_beat_cycle = cycle;
      end
      if (wr_valid && wr_ready) begin
        last_progress_cycle = cycle;
        take_word(wr_data);
      end
      if (rd_data_valid) begin
        if (!block_busy || block_returns >= block_reads)
          fail("read word returned with no read outstanding");
        block_returns++;
        block_last_return = cycle;
      end
      if (blk_valid && blk_ready) begin
        last_progress_cycle = cycle;
        take_descriptor();
      end
      if (rd_valid && rd_ready) begin
        last_progress_cycle = cycle;
        take_read(rd_bank, rd_row);
      end
      if (done_valid && done_ready) begin
        last_progress_cycle = cycle;
        take_done(done_block, done_context, done_half, done_state);
      end
      if (done_valid && !done_ready && block_busy && block_ended && !block_fetched)
        full_done_register++;
      if (pkt_valid && pkt_ready) begin
        last_progress_cycle = cycle;
        take_packet_beat(pkt_context, pkt_data, pkt_word, pkt_last, pkt_crc_ok, pkt_block_end);
      end
    end
    if (symbols_in - words_out >= 2)
      two_words_cycle = cycle;
    previous_rst_n = rst_n;

    if (cycle - last_progress_cycle > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: no transfer for %0d cycles; %0d of %0d exact words seen, %0d words due, %0d blocks ready",
                     WATCHDOG_CYCLES, group0_seen, group0_total, grants.size(), ready_blocks.size()));
    if (cycle > RUN_LIMIT_CYCLES)
      fail("watchdog: run limit reached");
  end

  // End of run

  function automatic int missing_words();
    word_t word;
    int missing;
    missing = 0;
    for (int c = 0; c < CONTEXTS; c++)
      for (int p = context_position[c]; p < context_words[c].size(); p++) begin
        word = word_t'(expected_memory[context_words[c][p]]);
        if (word.group != 4'd0)
          continue;
        if (missing == 0)
          note($sformatf("context %0d: word %0d (%08h) never came", c, p, word.data));
        missing++;
      end
    return missing;
  endfunction

  // A context whose last packet ended in a payload block leaves a zero state
  function automatic void check_final_states();
    word_t word;
    symbol_t symbol;
    int checked;
    checked = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!selected[c] || last_symbol[c] < 0 || context_words[c].size() == 0)
        continue;
      word = word_t'(expected_memory[context_words[c][context_words[c].size() - 1]]);
      symbol = symbol_t'(symbol_memory[last_symbol[c]]);
      if (!word.last || word.group != 4'd0 || symbol.header)
        continue;
      if (context_table[c] !== '0)
        fail($sformatf("context %0d: state %016h after its last packet ended, expected zero", c, context_table[c]));
      checked++;
    end
    note($sformatf("final states: %0d finished contexts hold zero", checked));
  endfunction

  // Runs

  function automatic void stall_every_ready(input int percent, input int longest);
    for (int port = 0; port < 4; port++) begin
      stall_percent[port] = percent;
      stall_longest[port] = longest;
    end
  endfunction

  task automatic choose_run();
    case (test_name)
      "sustained": begin
        case_name = "sustained";
        stream = 0;
      end
      "sf_rate": case_name = "sf_rate_sweep";
      "stall_write": begin
        case_name = "sustained";
        stream = 1;
        stall_percent[PORT_WRITE] = 60;
        stall_longest[PORT_WRITE] = 300;
      end
      "stall_read": begin
        case_name = "bank_contention";
        stall_percent[PORT_READ] = 50;
        stall_longest[PORT_READ] = 12;
        read_delay_max = 12;
      end
      "stall_done": begin
        case_name = "lane_hop";
        stall_percent[PORT_DONE] = 30;
        stall_longest[PORT_DONE] = 20;
        done_hold_percent = 60;
      end
      "stall_packet": begin
        case_name = "backpressure";
        stall_percent[PORT_PACKET] = 50;
        stall_longest[PORT_PACKET] = 30;
        packet_long_every = 25;
        packet_long_stall = 3000;
      end
      "stall_all": begin
        case_name = "bank_hopping";
        stall_every_ready(40, 40);
        stall_longest[PORT_WRITE] = 200;
        bin_gap_percent = 20;
        descriptor_gap_percent = 30;
        read_delay_max = 8;
        done_hold_percent = 30;
        packet_long_every = 20;
        packet_long_stall = 2000;
      end
      "reset": begin
        case_name = "reset_clk";
        stall_every_ready(10, 15);
        bin_gap_percent = 5;
        descriptor_gap_percent = 10;
        reset_at_marker = 1'b1;
      end
      "errors": begin
        case_name = "errors";
        stall_every_ready(10, 15);
        bin_gap_percent = 10;
      end
      "table_state": begin
        case_name = "table_state";
        stall_every_ready(10, 15);
        bin_gap_percent = 10;
      end
      "lane_rotation": begin
        case_name = "lane_rotation";
        stall_every_ready(10, 15);
      end
      "lane_llr": begin
        case_name = "lane_llr";
        stall_every_ready(10, 15);
      end
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  initial begin
    int missing;
    longint idle_since;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    choose_run();
    load_case();
    if (marker_count > 0 && !reset_at_marker)
      fail("the case has a reset marker and the run applies no reset");
    engine_reset();
    random_bins(1'b1);

    // Synchronous reset: hold it over a few edges
    ready_high_until = RESET_CYCLES + 3;
    repeat (RESET_CYCLES) @(negedge clk);
    release_reset();
    last_progress_cycle = cycle;

    send_symbols();

    // Remaining words
    idle_since = cycle;
    while ((group0_seen < group0_total || grants.size() > 0 || ready_blocks.size() > 0 || block_busy) &&
           cycle - idle_since < DRAIN_CYCLES) begin
      @(negedge clk);
      if (last_progress_cycle > idle_since)
        idle_since = last_progress_cycle;
    end
    repeat (QUIET_CYCLES) @(negedge clk);
    missing = missing_words();

    if (test_name == "sustained") begin
      $display("FIGURE sustained_cycles %0d", last_word_cycle - first_beat_cycle);
      $display("FIGURE dropped_symbols %0d", discarded_symbols + missing);
    end
    if (missing > 0)
      fail($sformatf("%0d of %0d exact words never came", missing, group0_total));
    if (grants.size() > 0)
      fail($sformatf("%0d symbols granted and never written", grants.size()));
    if (ready_blocks.size() > 0 || block_busy)
      fail($sformatf("%0d blocks never taken, %0s block in the lane", ready_blocks.size(), block_busy ? "a" : "no"));
    check_final_states();

    note($sformatf("blocks %0d, pkt beats %0d (at most %0d in a block), words %0d (%0d exact), states %0d of %0d",
                   blocks_taken, beats_seen, most_block_beats, words_seen, group0_seen, state_checks, table_count));
    note($sformatf("stalls: bin input %0d cycles, %0d long pkt stalls, %0d done holds, %0d cycles %0s, %0d resets",
                   bin_stall_cycles, long_packet_stalls, done_holds, full_done_register,
                   "with a full done register after the block end", resets_applied));
    note($sformatf("test=%s: %0d cycles", test_name, cycle));
    note("BENCH PASS");
    $finish;
  end

endmodule
