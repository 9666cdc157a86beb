--- a/tb/decoder_pool_tb.sv	2026-12-23 05:28:58.885115967 +0000
+++ b/tb/decoder_pool_tb.sv	2026-12-23 06:09:34.950301969 +0000
@@ -17,6 +17,7 @@
   localparam int KIND_STRAY = 3;
 
   localparam logic [7:0] REG_IDENTITY = 8'h00;
+  localparam logic [7:0] REG_REVISION = 8'h01;
   localparam logic [7:0] REG_PACKETS_GOOD = 8'h02;
   localparam logic [7:0] REG_PACKETS_FAILED = 8'h03;
   localparam logic [7:0] REG_ILLEGAL_TAGS = 8'h04;
@@ -24,6 +25,7 @@
   localparam logic [7:0] REG_TABLE_ADDRESS = 8'h08;
   localparam logic [7:0] REG_TABLE_DATA = 8'h09;
   localparam logic [31:0] IDENTITY_VALUE = 32'h434F_5744;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0001;
 
   localparam int SWEEP_CYCLES = 256;
   localparam int DRAIN_CYCLES = 15000;
@@ -177,6 +179,7 @@
   int    stall_percent = 0;
   bit    long_stall_enabled = 1'b0;
   int    seed = 1;
+  bit    read_clear_tests = 1'b0;
 
   // Case data
 
@@ -217,6 +220,8 @@
   bit     second_case_open = 1'b0;
   bit     output_held = 1'b0;
   realtime clk_release_time = 0.0;
+  bit     output_paced = 1'b0;
+  longint paced_release_edge = -1;
 
   // Monitor state, set on rising edges and read by the drivers
 
@@ -244,6 +249,7 @@
   logic        reg_ack_sampled = 1'b0;
   logic [31:0] reg_read_sampled = '0;
   realtime     reg_ack_rise_time = 0.0;
+  longint      reg_cycle = 0;
 
   // Counter values the registers must show, from what the ports saw
   longint expected_good = 0;
@@ -663,6 +669,10 @@
         out_ready = 1'b0;
         continue;
       end
+      if (output_paced && out_valid && out_last) begin
+        out_ready = paced_release_edge >= 0 && cycle + 1 >= paced_release_edge && last_word_cycle < paced_release_edge;
+        continue;
+      end
       if (long_stall_enabled && !long_stall_done && words_seen >= 3) begin
         // Long enough that every decoder ends up holding a finished block and the inputs back up
         out_ready = 1'b0;
@@ -923,6 +933,7 @@
   // reg_clk monitor
 
   always @(posedge reg_clk) begin
+    reg_cycle++;
     if (!reg_rst_n) begin
       if (reg_reset_low_edges >= 1 && reg_ack)
         fail("reg_ack high while reg_rst_n is low");
@@ -997,11 +1008,58 @@
       fail($sformatf("register %02h (%s): expected %08h, read %08h", address, what, expected, value));
   endtask
 
+  // Counter reads
+  // A read restarts its counter, so each value read comes off the count that the bench expects.
+
+  function automatic longint counter_expected(input logic [7:0] address);
+    case (address)
+      REG_PACKETS_GOOD:      return expected_good;
+      REG_PACKETS_FAILED:    return expected_failed;
+      REG_ILLEGAL_TAGS:      return expected_illegal;
+      REG_DISCARDED_SYMBOLS: return expected_discarded;
+      default:               return 0;
+    endcase
+  endfunction
+
+  function automatic void counter_taken(input logic [7:0] address, input logic [31:0] value);
+    case (address)
+      REG_PACKETS_GOOD:      expected_good -= longint'(value);
+      REG_PACKETS_FAILED:    expected_failed -= longint'(value);
+      REG_ILLEGAL_TAGS:      expected_illegal -= longint'(value);
+      REG_DISCARDED_SYMBOLS: expected_discarded -= longint'(value);
+      default:               ;
+    endcase
+  endfunction
+
+  function automatic string counter_name(input logic [7:0] address);
+    case (address)
+      REG_PACKETS_GOOD:      return "PACKETS_GOOD";
+      REG_PACKETS_FAILED:    return "PACKETS_FAILED";
+      REG_ILLEGAL_TAGS:      return "ILLEGAL_TAGS";
+      REG_DISCARDED_SYMBOLS: return "DISCARDED_SYMBOLS";
+      default:               return "no counter";
+    endcase
+  endfunction
+
+  task automatic read_counter(input logic [7:0] address, output logic [31:0] value);
+    register_read(address, value);
+    counter_taken(address, value);
+  endtask
+
+  task automatic expect_counter(input logic [7:0] address, input string what);
+    logic [31:0] expected;
+    logic [31:0] value;
+    expected = 32'(counter_expected(address));
+    read_counter(address, value);
+    if (value !== expected)
+      fail($sformatf("register %02h (%s): expected %08h, read %08h", address, what, expected, value));
+  endtask
+
   task automatic expect_counters(input string when);
-    expect_register(REG_PACKETS_GOOD, 32'(expected_good), {"PACKETS_GOOD ", when});
-    expect_register(REG_PACKETS_FAILED, 32'(expected_failed), {"PACKETS_FAILED ", when});
-    expect_register(REG_ILLEGAL_TAGS, 32'(expected_illegal), {"ILLEGAL_TAGS ", when});
-    expect_register(REG_DISCARDED_SYMBOLS, 32'(expected_discarded), {"DISCARDED_SYMBOLS ", when});
+    expect_counter(REG_PACKETS_GOOD, {"PACKETS_GOOD ", when});
+    expect_counter(REG_PACKETS_FAILED, {"PACKETS_FAILED ", when});
+    expect_counter(REG_ILLEGAL_TAGS, {"ILLEGAL_TAGS ", when});
+    expect_counter(REG_DISCARDED_SYMBOLS, {"DISCARDED_SYMBOLS ", when});
   endtask
 
   // Clear each counter by a write, after the traffic, and see that the others keep their values
@@ -1028,9 +1086,10 @@
 
   // Register map before traffic
   task automatic check_register_map();
-    logic [7:0] unmapped [9] = '{8'h01, 8'h06, 8'h07, 8'h0A, 8'h0F, 8'h10, 8'h42, 8'h80, 8'hFF};
+    logic [7:0] unmapped [8] = '{8'h06, 8'h07, 8'h0A, 8'h0F, 8'h10, 8'h42, 8'h80, 8'hFF};
 
     expect_register(REG_IDENTITY, IDENTITY_VALUE, "IDENTITY");
+    expect_register(REG_REVISION, REVISION_VALUE, "REVISION");
     expect_counters("after reset");
     expect_register(REG_TABLE_ADDRESS, 32'd0, "TABLE_ADDRESS after reset");
     foreach (unmapped[i])
@@ -1038,6 +1097,10 @@
 
     register_write(REG_IDENTITY, 32'hFFFF_FFFF);
     expect_register(REG_IDENTITY, IDENTITY_VALUE, "IDENTITY after a write");
+    register_write(REG_REVISION, 32'hFFFF_FFFF);
+    expect_register(REG_REVISION, REVISION_VALUE, "REVISION after a write");
+    register_write(REG_REVISION, 32'h0000_0000);
+    expect_register(REG_REVISION, REVISION_VALUE, "REVISION after a write of zero");
 
     register_write(REG_TABLE_ADDRESS, 32'hFFFF_FF5B);
     expect_register(REG_TABLE_ADDRESS, 32'h0000_005B, "TABLE_ADDRESS, bits 31 to 8 unused");
@@ -1052,28 +1115,30 @@
     end
     expect_register(REG_TABLE_ADDRESS, 32'h0000_005B, "TABLE_ADDRESS after writes to unmapped addresses");
     expect_register(REG_IDENTITY, IDENTITY_VALUE, "IDENTITY after writes to unmapped addresses");
+    expect_register(REG_REVISION, REVISION_VALUE, "REVISION after writes to unmapped addresses");
     expect_counters("after writes to unmapped addresses");
 
     register_write(REG_TABLE_ADDRESS, 32'd0);
   endtask
 
-  // Counter reads while traffic runs: never down, never ahead of the words seen
+  // Counter reads while traffic runs: never ahead of the good last words seen since the read before
   task automatic poll_counters();
     logic [31:0] value;
-    logic [31:0] previous;
+    longint total;
     int polls;
-    previous = 0;
+    total = 0;
     polls = 0;
     while (lanes_done < LANES || (group0_seen < group0_total && cycle - last_word_cycle < DRAIN_CYCLES)) begin
       expect_register(REG_IDENTITY, IDENTITY_VALUE, "IDENTITY during traffic");
       register_read(REG_PACKETS_GOOD, value);
-      if (value < previous || longint'(value) > expected_good)
-        fail($sformatf("PACKETS_GOOD read %0d during traffic, after %0d, with %0d good last words seen", value,
-                       previous, expected_good));
-      previous = value;
+      if (longint'(value) > expected_good)
+        fail($sformatf("PACKETS_GOOD read %0d during traffic, with %0d good last words seen since the read before",
+                       value, expected_good));
+      counter_taken(REG_PACKETS_GOOD, value);
+      total += longint'(value);
       polls++;
     end
-    note($sformatf("registers: %0d counter reads during traffic", polls));
+    note($sformatf("registers: %0d counter reads during traffic, %0d good packets read", polls, total));
   endtask
 
   // Table words of contexts whose packets ended: every state field is zero again
@@ -1228,6 +1293,7 @@
   task automatic cut_access_sweep();
     int reads [3] = '{default: 0};
     int writes [3] = '{default: 0};
+    int counter_reads [3] = '{default: 0};
     realtime start;
 
     // Clear traffic_enabled first, so that these resets are neither counted as resets during traffic nor
@@ -1237,12 +1303,720 @@
     for (int offset = 0; offset < CUT_OFFSETS; offset++) begin
       cut_access(1'b0, offset, reads);
       cut_access(1'b1, offset, writes);
+      if (read_clear_tests)
+        cut_counter_read(offset, counter_reads);
     end
     expect_counters("after the reset sweep");
 
     note({"reset sweep: IDENTITY reads ", outcome_text(reads)});
     note({"reset sweep: TABLE_ADDRESS writes ", outcome_text(writes)});
-    note($sformatf("reset sweep: %0d resets in %0.1f us", 2 * CUT_OFFSETS, ($realtime - start) / 1000.0));
+    if (read_clear_tests)
+      note({"reset sweep: ILLEGAL_TAGS reads of a known count ", outcome_text(counter_reads)});
+    note($sformatf("reset sweep: %0d resets in %0.1f us", (read_clear_tests ? 3 : 2) * CUT_OFFSETS,
+                   ($realtime - start) / 1000.0));
+    if (read_clear_tests && (counter_reads[1] == 0 || counter_reads[2] == 0))
+      fail("reset sweep: no counter read was acknowledged in the reset or sweep, or none after it");
+  endtask
+
+  // Read-clear counters
+  //
+  // With +read_clear the run adds tests of the counters' read and write rules. The bench sees no count inside
+  // the pool, so it places events at swept edges from a request and judges what the ports show: every event
+  // must come out of exactly one read, and a write must keep the events that a read at the same point leaves.
+
+  localparam int SWEEP_FIRST = -6;
+  localparam int SWEEP_OFFSETS = 20;
+  localparam int SWEEP_LEAD = 27;
+  localparam int PACED_OFFSETS = 12;
+  localparam int BURST_BEATS = 6;
+  localparam int SETTLE_REG_CYCLES = 4;
+  localparam int ROW_READS = 16;
+  localparam int CUT_OPEN_CYCLES = 16;
+  localparam int REG_CUT_OFFSETS = 48;
+
+  int     illegal_slot = -1;
+  int     directed_slots = 0;
+  int     phase_step = 5;
+  longint phase_origin = 0;
+  int     discard_contexts [LANES];
+
+  // Directed symbols, in slots behind the case's
+
+  function automatic int directed_symbol(input logic [3:0] kind, input logic [6:0] symbol_context,
+                                         input logic [3:0] sf);
+    symbol_t symbol;
+    int slot;
+    slot = symbol_count + 1 + directed_slots;
+    if (slot >= MAX_SYMBOLS)
+      fail("directed symbols: no slot left in the symbol table");
+    directed_slots++;
+    symbol = '0;
+    symbol.kind = kind;
+    symbol.packet_context = symbol_context;
+    symbol.sf = sf;
+    symbol.rate = 2'($urandom);
+    symbol_memory[slot] = symbol;
+    return slot;
+  endfunction
+
+  function automatic void present_illegal(input int lane);
+    logic [3:0] sf;
+    if (illegal_slot < 0)
+      illegal_slot = directed_symbol(4'(KIND_ILLEGAL), 7'd0, 4'd13);
+
+    // SF 0 to 6 or 13 to 15
+    sf = 4'($urandom_range(9));
+    if (sf > 4'd6)
+      sf += 4'd6;
+
+    bin_valid[lane] = 1'b1;
+    bin_magnitude[lane] = $urandom;
+    bin_first[lane] = 1'b1;
+    bin_context[lane] = 7'($urandom);
+    bin_sf[lane] = sf;
+    bin_rate[lane] = 2'($urandom);
+    bin_header[lane] = 1'($urandom);
+    lane_index[lane] = illegal_slot;
+    lane_first_beat[lane] = 1'b1;
+    lane_last_beat[lane] = 1'b1;
+  endfunction
+
+  function automatic void present_symbol_beat(input int lane, input int slot, input int beat);
+    symbol_t symbol;
+    symbol = symbol_t'(symbol_memory[slot]);
+    bin_valid[lane] = 1'b1;
+    bin_magnitude[lane] = $urandom;
+    bin_first[lane] = beat == 0;
+    bin_context[lane] = beat == 0 ? symbol.packet_context : 7'($urandom);
+    bin_sf[lane] = beat == 0 ? symbol.sf : 4'($urandom);
+    bin_rate[lane] = beat == 0 ? symbol.rate : 2'($urandom);
+    bin_header[lane] = beat == 0 ? symbol.header : 1'($urandom);
+    lane_index[lane] = slot;
+    lane_first_beat[lane] = beat == 0;
+    lane_last_beat[lane] = beat == symbol_beats(symbol) - 1;
+  endfunction
+
+  function automatic bit lane_waiting(input int lane);
+    return bin_valid[lane] && !lane_accepted[lane];
+  endfunction
+
+  // Directed beats
+  // Called on a falling edge of clk. A beat that has not moved stays presented.
+
+  task automatic illegal_step(input logic [LANES-1:0] lanes);
+    for (int l = 0; l < LANES; l++)
+      if (!lane_waiting(l)) begin
+        if (lanes[l])
+          present_illegal(l);
+        else
+          idle_lane(l);
+      end
+    @(negedge clk);
+  endtask
+
+  task automatic lanes_drain();
+    while (lane_waiting(0) || lane_waiting(1) || lane_waiting(2) || lane_waiting(3))
+      @(negedge clk);
+    for (int l = 0; l < LANES; l++)
+      idle_lane(l);
+  endtask
+
+  task automatic send_illegal(input int count);
+    int sent;
+    logic [LANES-1:0] lanes;
+    sent = 0;
+    while (sent < count) begin
+      lanes = '0;
+      for (int l = 0; l < LANES && sent < count; l++)
+        if ($urandom_range(1) == 1 || l == LANES - 1) begin
+          lanes[l] = 1'b1;
+          sent++;
+        end
+      illegal_step(lanes);
+    end
+    lanes_drain();
+  endtask
+
+  // Contexts that wait for a header
+  task automatic pick_discard_contexts();
+    int found;
+    found = 0;
+    for (int c = CONTEXTS - 1; c >= 0 && found < LANES; c--)
+      if (!context_used[c] && engine_awaiting_header[c]) begin
+        discard_contexts[found] = c;
+        found++;
+      end
+    if (found < LANES)
+      fail("read-clear: fewer than four contexts left that wait for a header");
+  endtask
+
+  // Discarded payload symbols, one a lane
+  task automatic discard_symbols(input logic [LANES-1:0] lanes);
+    int slots [LANES];
+    int beat [LANES];
+    bit busy;
+    for (int l = 0; l < LANES; l++) begin
+      beat[l] = 0;
+      slots[l] = lanes[l] ? directed_symbol(4'(KIND_SYMBOL), 7'(discard_contexts[l]), 4'd7) : -1;
+    end
+    do begin
+      busy = 1'b0;
+      for (int l = 0; l < LANES; l++)
+        if (!lane_waiting(l)) begin
+          if (slots[l] >= 0 && beat[l] < symbol_beats(symbol_t'(symbol_memory[slots[l]]))) begin
+            present_symbol_beat(l, slots[l], beat[l]);
+            beat[l]++;
+          end else begin
+            idle_lane(l);
+          end
+        end
+      for (int l = 0; l < LANES; l++)
+        busy |= bin_valid[l];
+      if (busy)
+        @(negedge clk);
+    end while (busy);
+  endtask
+
+  // Request slots
+  // Requests a whole number of phase steps apart meet clk at nearly the same phase: five reg_clk cycles are 28
+  // clk cycles within 24 ps. The pool then performs them the same number of edges after the request.
+
+  function automatic int phase_step_cycles();
+    real best;
+    real drift;
+    int step;
+    best = clk_period;
+    step = 1;
+    for (int n = 1; n <= 8; n++) begin
+      drift = n * reg_clk_period;
+      while (drift > clk_period / 2.0)
+        drift -= clk_period;
+      if (drift < 0.0)
+        drift = -drift;
+      if (drift < best) begin
+        best = drift;
+        step = n;
+      end
+    end
+    return step;
+  endfunction
+
+  task automatic align_request();
+    while ((reg_cycle - phase_origin) % phase_step != 0)
+      @(negedge reg_clk);
+  endtask
+
+  task automatic settle();
+    repeat (SETTLE_REG_CYCLES) @(negedge reg_clk);
+  endtask
+
+  // Access of a counter with a burst
+  // The burst starts `offset` edges after the request, or before it for a negative offset: BURST_BEATS
+  // illegal-tag beats in a row on the lanes of the mask, or a discarded symbol on each of them. Returns the
+  // value read, the events that the ports saw and the edge of the burst's first beat from the request.
+
+  task automatic burst_access(input logic write, input logic [7:0] address, input int offset,
+                              input logic [LANES-1:0] lanes, output logic [31:0] value, output int events,
+                              output int first_edge);
+    longint seen;
+    longint request;
+    longint burst;
+
+    @(negedge reg_clk);
+    align_request();
+    seen = counter_expected(address);
+    fork
+      // Request one phase step on
+      begin
+        repeat (phase_step) @(negedge reg_clk);
+        request = cycle;
+        register_access(write, address, $urandom, value);
+      end
+
+      // Burst
+      begin
+        repeat (offset + SWEEP_LEAD) @(posedge clk);
+        @(negedge clk);
+        burst = cycle + 1;
+        if (address == REG_DISCARDED_SYMBOLS) begin
+          discard_symbols(lanes);
+        end else begin
+          repeat (BURST_BEATS) illegal_step(lanes);
+          lanes_drain();
+        end
+      end
+    join
+    settle();
+    events = int'(counter_expected(address) - seen);
+    first_edge = int'(burst - request);
+  endtask
+
+  // Read, write and read again
+  // The three accesses meet the same burst at the same point of the clocks. Where the two reads return the
+  // same share of it, the write was performed at the same edge after its request, so it must keep exactly the
+  // rest: the events of its own cycle and later.
+
+  task automatic bracket_sweep(input logic [7:0] address);
+    logic [31:0] value;
+    logic [31:0] kept;
+    logic [LANES-1:0] lanes;
+    longint pending;
+    int first;
+    int second;
+    int events [3];
+    int edge_offset;
+    int judged;
+    int all_read;
+    int split;
+    int all_left;
+    string name;
+
+    name = counter_name(address);
+    judged = 0;
+    all_read = 0;
+    split = 0;
+    all_left = 0;
+    for (int offset = SWEEP_FIRST; offset < SWEEP_FIRST + SWEEP_OFFSETS; offset++) begin
+      lanes = address == REG_DISCARDED_SYMBOLS ? {LANES{1'b1}} : LANES'(1) << ((offset - SWEEP_FIRST) % LANES);
+
+      // First read
+      pending = counter_expected(address);
+      burst_access(1'b0, address, offset, lanes, value, events[0], edge_offset);
+      first = int'(longint'(value) - pending);
+      if (first < 0 || first > events[0])
+        fail($sformatf("%s read %0d with %0d counted before the read and %0d events from edge %0d after the request",
+                       name, value, pending, events[0], edge_offset));
+      counter_taken(address, value);
+
+      // Write, and what it kept
+      burst_access(1'b1, address, offset, lanes, value, events[1], edge_offset);
+      register_read(address, kept);
+      if (int'(kept) > events[1])
+        fail($sformatf("%s read %0d after a write with %0d events from edge %0d after the request", name, kept,
+                       events[1], edge_offset));
+      counter_taken(address, 32'(counter_expected(address)));
+
+      // Second read
+      pending = counter_expected(address);
+      burst_access(1'b0, address, offset, lanes, value, events[2], edge_offset);
+      second = int'(longint'(value) - pending);
+      if (second < 0 || second > events[2])
+        fail($sformatf("%s read %0d with %0d counted before the read and %0d events from edge %0d after the request",
+                       name, value, pending, events[2], edge_offset));
+      counter_taken(address, value);
+
+      // Write judged against the reads
+      if (first != second || events[0] != events[1] || events[1] != events[2])
+        continue;
+      judged++;
+      if (int'(kept) != events[1] - first)
+        fail({$sformatf("%s write with %0d events from edge %0d after the request left %0d, ", name, events[1],
+                        edge_offset, kept),
+              $sformatf("where reads at the same point returned %0d of them and left %0d", first, events[1] - first)});
+      if (first == events[1])
+        all_read++;
+      else if (first == 0)
+        all_left++;
+      else
+        split++;
+    end
+
+    note($sformatf("read-clear: %s sweep of %0d offsets, %0d judged: events all read %0d, split %0d, all left %0d",
+                   name, SWEEP_OFFSETS, judged, all_read, split, all_left));
+    if (all_read == 0 || all_left == 0)
+      fail($sformatf("read-clear: the %s sweep never moved the events across the access", name));
+
+    // Beats in a row on one lane are counted on edges in a row, so a split burst had one in the access's cycle
+    if (address == REG_ILLEGAL_TAGS && split == 0)
+      fail("read-clear: the ILLEGAL_TAGS sweep never split a burst, so no access met a tag in its own cycle");
+  endtask
+
+  // Reads in a row, illegal tags every cycle
+  task automatic illegal_reads_in_a_row();
+    logic [31:0] value;
+    longint total;
+    bit stop;
+    int cycles;
+    total = 0;
+    cycles = 0;
+    stop = 1'b0;
+    fork
+      begin
+        for (int i = 0; i < ROW_READS; i++) begin
+          register_read(REG_ILLEGAL_TAGS, value);
+          if (longint'(value) > expected_illegal)
+            fail($sformatf("ILLEGAL_TAGS read %0d, with %0d illegal tags seen since the read before", value,
+                           expected_illegal));
+          counter_taken(REG_ILLEGAL_TAGS, value);
+          total += longint'(value);
+        end
+        stop = 1'b1;
+      end
+      begin
+        @(negedge clk);
+        while (!stop) begin
+          illegal_step(LANES'($urandom_range(15)));
+          cycles++;
+        end
+        lanes_drain();
+      end
+    join
+    settle();
+    total += expected_illegal;
+    expect_counter(REG_ILLEGAL_TAGS, "ILLEGAL_TAGS after reads in a row with illegal tags in every cycle");
+    note($sformatf("read-clear: %0d ILLEGAL_TAGS reads in a row over %0d cycles of illegal tags, %0d counted",
+                   ROW_READS, cycles, total));
+  endtask
+
+  // Packet ends during traffic
+  //
+  // Each last word waits at the port until the bench lets it move, at a swept edge after a request for the
+  // counter of its kind. Of every four packet ends of a kind, two meet a read, one moves freely so that the
+  // counter holds a count, and one meets a write, which must clear that count and keep its own packet end at
+  // most once. Between packet ends the counters of the traffic's illegal tags and discards are read in turn.
+
+  task automatic paced_release(input longint release_edge);
+    paced_release_edge = release_edge;
+    while (last_word_cycle < paced_release_edge)
+      @(negedge reg_clk);
+  endtask
+
+  task automatic read_clear_traffic();
+    logic [31:0] value;
+    logic [7:0] address;
+    longint pending;
+    longint request;
+    int ends [2];
+    int accesses [2];
+    int included [2];
+    int left [2];
+    int writes [2];
+    int offset;
+    int other_reads;
+    int slack;
+    bit crc_ok;
+    bit turn;
+
+    ends = '{default: 0};
+    accesses = '{default: 0};
+    included = '{default: 0};
+    left = '{default: 0};
+    writes = '{default: 0};
+    other_reads = 0;
+    turn = 1'b0;
+    output_paced = 1'b1;
+    while (lanes_done < LANES || (group0_seen < group0_total && cycle - last_word_cycle < DRAIN_CYCLES)) begin
+      if (out_valid && out_last) begin
+        crc_ok = out_crc_ok;
+        address = crc_ok ? REG_PACKETS_GOOD : REG_PACKETS_FAILED;
+        ends[crc_ok]++;
+
+        // Free packet end
+        if (ends[crc_ok] % 4 == 3) begin
+          paced_release(cycle + 1);
+          @(negedge reg_clk);
+          continue;
+        end
+
+        // Offsets 1 to PACED_OFFSETS in a spread order, so that a few packet ends reach both sides of the access
+        offset = 1 + (5 * accesses[crc_ok]) % PACED_OFFSETS;
+        accesses[crc_ok]++;
+        pending = counter_expected(address);
+        request = cycle;
+        paced_release_edge = request + offset;
+
+        // Write over a count
+        if (ends[crc_ok] % 4 == 0) begin
+          register_write(address, $urandom);
+          paced_release(paced_release_edge);
+          @(negedge reg_clk);
+          register_read(address, value);
+          if (value > 32'd1)
+            fail({$sformatf("%s read %0d after a write that met a count of %0d ", counter_name(address), value,
+                            pending),
+                  $sformatf("and a last word moving %0d edges after the request", last_word_cycle - request)});
+          counter_taken(address, 32'(counter_expected(address)));
+          writes[crc_ok]++;
+          @(negedge reg_clk);
+          continue;
+        end
+
+        // Read
+        register_read(address, value);
+        paced_release(paced_release_edge);
+        if (longint'(value) != pending && longint'(value) != pending + 1)
+          fail({$sformatf("%s read %0d with %0d counted before the read ", counter_name(address), value, pending),
+                $sformatf("and a last word moving %0d edges after the request", last_word_cycle - request)});
+        if (longint'(value) == pending)
+          left[crc_ok]++;
+        else
+          included[crc_ok]++;
+        counter_taken(address, value);
+      end else begin
+        // Other counters
+        // A discard is counted from its symbol's first beat, so a read may lead the model by a symbol a lane.
+        address = turn ? REG_ILLEGAL_TAGS : REG_DISCARDED_SYMBOLS;
+        register_read(address, value);
+        slack = address == REG_DISCARDED_SYMBOLS ? LANES : 0;
+        if (longint'(value) > counter_expected(address) + slack)
+          fail($sformatf("%s read %0d during traffic, with %0d seen since the read before", counter_name(address),
+                         value, counter_expected(address)));
+        counter_taken(address, value);
+        turn = !turn;
+        other_reads++;
+      end
+      @(negedge reg_clk);
+    end
+    output_paced = 1'b0;
+
+    note($sformatf("read-clear: good packet ends in the read %0d, left by it %0d, written over %0d",
+                   included[1], left[1], writes[1]));
+    note($sformatf("read-clear: failed packet ends in the read %0d, left by it %0d, written over %0d",
+                   included[0], left[0], writes[0]));
+    note($sformatf("read-clear: %0d reads of ILLEGAL_TAGS and DISCARDED_SYMBOLS during traffic", other_reads));
+    if (included[1] == 0 || left[1] == 0 || included[0] == 0 || left[0] == 0 || writes[1] == 0 || writes[0] == 0)
+      fail("read-clear: the packet ends of a kind never moved across a read, or never met a write");
+  endtask
+
+  // Sweeps after the traffic
+  task automatic read_clear_sweeps();
+    logic [31:0] value;
+
+    phase_step = phase_step_cycles();
+    phase_origin = reg_cycle;
+    pick_discard_contexts();
+    bracket_sweep(REG_ILLEGAL_TAGS);
+    bracket_sweep(REG_DISCARDED_SYMBOLS);
+    illegal_reads_in_a_row();
+
+    // Reads that clear nothing
+    @(negedge clk);
+    send_illegal(5);
+    discard_symbols({LANES{1'b1}});
+    @(negedge reg_clk);
+    expect_register(REG_REVISION, REVISION_VALUE, "REVISION with counts held");
+    expect_register(REG_IDENTITY, IDENTITY_VALUE, "IDENTITY with counts held");
+    register_read(REG_TABLE_ADDRESS, value);
+    register_read(REG_TABLE_DATA, value);
+    expect_counters("after reads of the other registers");
+  endtask
+
+  // Counter reads hit by a clk reset
+  //
+  // Before each cut the lanes send k illegal tags, so that the read meets a known count, and from the release
+  // on they present illegal tags again, which move once the sweep has ended. A read acknowledged before the
+  // sweep can end returns k, and one performed again after it returns no more than the tags since the sweep.
+  // Two more reads, the first while the tags still move, return the rest, so that each tag comes out once.
+
+  task automatic cut_counter_read(input int offset, inout int outcome [3]);
+    int count;
+    int open_cycles;
+    logic [31:0] value;
+    logic [31:0] next;
+    logic [31:0] last;
+    longint seen_at_ack;
+    longint seen_at_next;
+    realtime reset_time;
+    realtime ack_time;
+    realtime sweep_end;
+    bit late;
+    bit stop;
+
+    // Known count, no packet in flight
+    count = $urandom_range(8, 1);
+    @(negedge clk);
+    send_illegal(count);
+    @(negedge reg_clk);
+    settle();
+    if (expected_illegal != longint'(count))
+      fail($sformatf("reset sweep: %0d illegal tags seen before the cut, %0d sent", expected_illegal, count));
+
+    open_cycles = -1;
+    stop = 1'b0;
+    fork
+      // Cut read, then a read with tags moving
+      begin
+        register_access(1'b0, REG_ILLEGAL_TAGS, $urandom, value);
+        seen_at_ack = expected_illegal;
+        ack_time = reg_ack_rise_time;
+        while (open_cycles < CUT_OPEN_CYCLES)
+          @(negedge reg_clk);
+        register_read(REG_ILLEGAL_TAGS, next);
+        seen_at_next = expected_illegal;
+        stop = 1'b1;
+      end
+
+      // Reset, then tags
+      begin
+        repeat (offset) @(negedge clk);
+        reset_time = $realtime + clk_period / 4.0;
+        pulse_clk_reset();
+        open_cycles = 0;
+        while (!stop) begin
+          if (|bin_ready)
+            open_cycles++;
+          illegal_step(LANES'($urandom_range(15)));
+        end
+        lanes_drain();
+      end
+    join
+    settle();
+    register_read(REG_ILLEGAL_TAGS, last);
+    sweep_end = clk_release_time + SWEEP_CYCLES * clk_period;
+
+    // Cut read
+    late = ack_time >= sweep_end;
+    if (ack_time < reset_time)
+      outcome[0]++;
+    else if (!late)
+      outcome[1]++;
+    else
+      outcome[2]++;
+    if (!late && value !== 32'(count))
+      fail({$sformatf("ILLEGAL_TAGS read %0d of a count of %0d with rst_n asserted %0d cycles into it, ", value, count,
+                      offset),
+            $sformatf("acknowledged %0.1f ns before the sweep end", sweep_end - ack_time)});
+    if (late && longint'(value) > seen_at_ack)
+      fail({$sformatf("ILLEGAL_TAGS read %0d with rst_n asserted %0d cycles into it, ", value, offset),
+            $sformatf("acknowledged %0.1f ns after the sweep end with %0d tags since", ack_time - sweep_end,
+                      seen_at_ack)});
+
+    // Each tag since the sweep once
+    if (!late)
+      value = '0;
+    if (longint'(value) + longint'(next) > seen_at_next ||
+        longint'(value) + longint'(next) + longint'(last) != expected_illegal)
+      fail({$sformatf("ILLEGAL_TAGS reads %0d, %0d and %0d after rst_n cut the first %0d cycles into it, ", value, next,
+                      last, offset),
+            $sformatf("with %0d tags since the sweep", expected_illegal)});
+    expected_illegal = 0;
+    last_progress_cycle = cycle;
+  endtask
+
+  // Counter reads hit by a register port reset
+  //
+  // reg_rst_n falls at a sweep of offsets from the request of a read that meets a known count k. With reg_req
+  // dropped at the reset, a read that the clk domain had performed has lost k, and one that it had not seen
+  // leaves k for the next read. With reg_req held through the reset, the read is acknowledged after the release
+  // and returns k. The read after that returns 0 in every case.
+
+  task automatic reg_cut_counter_read(input int offset, input bit hold_request, inout int outcome [4]);
+    int count;
+    int waited;
+    logic [31:0] value;
+    logic [31:0] next;
+    bit acknowledged;
+    bit done;
+
+    // Known count
+    count = $urandom_range(8, 1);
+    @(negedge clk);
+    send_illegal(count);
+    @(negedge reg_clk);
+    settle();
+    if (expected_illegal != longint'(count))
+      fail($sformatf("register reset sweep: %0d illegal tags seen before the cut, %0d sent", expected_illegal, count));
+
+    reg_req = 1'b1;
+    reg_write = 1'b0;
+    reg_address = REG_ILLEGAL_TAGS;
+    reg_write_data = $urandom;
+    acknowledged = 1'b0;
+    done = 1'b0;
+    value = '0;
+    fork
+      // Handshake until the reset
+      begin
+        while (!done && reg_rst_n) begin
+          @(negedge reg_clk);
+          if (!reg_rst_n)
+            break;
+          if (!acknowledged && reg_ack_sampled) begin
+            acknowledged = 1'b1;
+            value = reg_read_sampled;
+            reg_req = 1'b0;
+          end else if (acknowledged && !reg_ack_sampled) begin
+            done = 1'b1;
+          end
+        end
+      end
+
+      // Reset between edges
+      begin
+        repeat (offset) @(posedge clk);
+        #(clk_period / 4.0);
+        reg_rst_n = 1'b0;
+        if (!hold_request)
+          reg_req = 1'b0;
+        repeat (4) @(negedge reg_clk);
+        reg_rst_n = 1'b1;
+      end
+    join
+
+    // Held request
+    if (reg_req) begin
+      waited = 0;
+      do begin
+        @(negedge reg_clk);
+        waited++;
+        if (waited > REGISTER_TIMEOUT)
+          fail($sformatf("read of ILLEGAL_TAGS held through reg_rst_n not acknowledged within %0d reg_clk cycles",
+                         REGISTER_TIMEOUT));
+      end while (!reg_ack_sampled);
+      acknowledged = 1'b1;
+      value = reg_read_sampled;
+      reg_req = 1'b0;
+    end
+    waited = 0;
+    while (reg_ack_sampled) begin
+      @(negedge reg_clk);
+      waited++;
+      if (waited > REGISTER_TIMEOUT)
+        fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", REGISTER_TIMEOUT));
+    end
+    @(negedge reg_clk);
+
+    // Next reads
+    register_read(REG_ILLEGAL_TAGS, next);
+    if (acknowledged) begin
+      outcome[hold_request ? 3 : 0]++;
+      if (value !== 32'(count) || next !== 32'd0)
+        fail({$sformatf("ILLEGAL_TAGS read %0d, then %0d, of a count of %0d ", value, next, count),
+              $sformatf("with reg_rst_n asserted %0d cycles into a read, request held %0d", offset,
+                        hold_request ? 1 : 0)});
+    end else begin
+      outcome[next == 32'd0 ? 2 : 1]++;
+      if (next !== 32'(count) && next !== 32'd0)
+        fail($sformatf("ILLEGAL_TAGS read %0d after reg_rst_n cut a read of a count of %0d %0d cycles into it", next,
+                       count, offset));
+      register_read(REG_ILLEGAL_TAGS, next);
+      if (next !== 32'd0)
+        fail($sformatf("ILLEGAL_TAGS read %0d the second time after reg_rst_n cut a read of a count of %0d", next,
+                       count));
+    end
+    expected_illegal = 0;
+    last_progress_cycle = cycle;
+  endtask
+
+  task automatic reg_cut_sweep();
+    int outcome [4] = '{default: 0};
+    realtime start;
+
+    start = $realtime;
+    @(negedge reg_clk);
+    for (int offset = 0; offset < REG_CUT_OFFSETS; offset++) begin
+      reg_cut_counter_read(offset, 1'b0, outcome);
+      reg_cut_counter_read(offset, 1'b1, outcome);
+    end
+    expect_counters("after the register reset sweep");
+
+    note({"register reset sweep: ILLEGAL_TAGS reads ",
+          $sformatf("acknowledged before the reset %0d, not performed %0d, performed and lost %0d", outcome[0],
+                    outcome[1], outcome[2])});
+    note($sformatf("register reset sweep: %0d reads held through the reset, each returned its count once", outcome[3]));
+    note($sformatf("register reset sweep: %0d resets in %0.1f us", 2 * REG_CUT_OFFSETS, ($realtime - start) / 1000.0));
+    if (outcome[1] == 0 || outcome[2] == 0)
+      fail("register reset sweep: no read cut by the reset kept its count, or none lost it");
   endtask
 
   // Main sequence
@@ -1258,6 +2032,7 @@
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("then=%s", then_name));
     hold_second_case = $test$plusargs("hold");
+    read_clear_tests = $test$plusargs("read_clear");
     void'($urandom(seed));
 
     case (test_name)
@@ -1312,6 +2087,8 @@
         reset_reg_registers();
       else
         run_table_checks();
+      if (read_clear_tests && test_name != "reset_clk" && test_name != "reset_reg")
+        read_clear_traffic();
     end
 
     // Remaining words
@@ -1330,8 +2107,8 @@
     if (test_name == "sustained") begin
       for (int l = 0; l < LANES; l++)
         $display("lane %0d busy %0d cycles, %0d beats", l, lane_busy[l], lane_beats[l]);
-      register_read(REG_DISCARDED_SYMBOLS, discarded_read);
-      register_read(REG_ILLEGAL_TAGS, illegal_read);
+      read_counter(REG_DISCARDED_SYMBOLS, discarded_read);
+      read_counter(REG_ILLEGAL_TAGS, illegal_read);
       $display("FIGURE sustained_cycles %0d", last_word_cycle - first_beat_cycle);
       $display("FIGURE dropped_symbols %0d", longint'(discarded_read) + longint'(illegal_read) + missing);
     end
@@ -1349,6 +2126,10 @@
       check_finished_contexts();
     if (test_name == "reset_clk")
       cut_access_sweep();
+    if (read_clear_tests && test_name == "reset_reg")
+      reg_cut_sweep();
+    else if (read_clear_tests && test_name != "reset_clk")
+      read_clear_sweeps();
 
     note($sformatf("test=%s: %0d words checked, %0d exact, %0d clk resets during traffic", test_name, words_seen,
                    group0_seen, mid_run_resets));
--- a/tb/README.rst	2026-12-23 05:28:58.885211666 +0000
+++ b/tb/README.rst	2026-12-23 06:19:19.370967835 +0000
@@ -58,6 +58,9 @@
   in the specification over each context's symbols. Only symbols whose beats
   all went in after the last ``clk`` reset count, and only the grants flagged
   as discards (the columns of a block cut short are not counted).
+- A read restarts the counter it reads (release 1.5), so the bench takes each
+  value read off the count it expects, and the values read in a run add up to
+  the events seen at the ports.
 - A watchdog fails the run after 25,000 cycles with no beat accepted and no
   word out, and after 3,000,000 cycles in all.
 
@@ -85,26 +88,29 @@
 bank_contention    no source gaps        contexts that share one bank
 errors             10% source gaps,      counters after illegal tags, stray beats and discarded
                    10% output stalls,    symbols, then each counter cleared by a write while the
-                   then pool_tags        others keep their values. Then pool_tags: every SF
-                                         outside 7 to 12 on every lane, between the symbols of a
-                                         good packet
+                   then pool_tags,       others keep their values. Then pool_tags: every SF
+                   ``+read_clear``       outside 7 to 12 on every lane, between the symbols of a
+                                         good packet. Read and write sweeps of the counters
+                                         during and after the traffic (see below).
 reset_clk          5% source gaps,       ``rst_n`` pulsed at the marker between edges for 6
-                   10% output stalls     cycles. Beats wait at the release, and a register read
-                                         presented in the first ``reg_clk`` cycle after it is not
+                   10% output stalls,    cycles. Beats wait at the release, and a register read
+                   ``+read_clear``       presented in the first ``reg_clk`` cycle after it is not
                                          acknowledged before the sweep can end and returns
                                          TABLE_ADDRESS as reset. No word of a packet cut by the
-                                         reset (group 1) may follow it. After the traffic, 160
-                                         more pulses cut register accesses (see below).
+                                         reset (group 1) may follow it. After the traffic, 240
+                                         more pulses cut register accesses, counter reads
+                                         among them (see below).
 reset_reg          5% source gaps,       ``reg_rst_n`` pulsed while a write is in flight. Every
-                   10% output stalls     word stays exact, and accesses from the first ``reg_clk``
-                                         cycle after the release return correct data.
-registers          10% source gaps,      before traffic: IDENTITY, reset values, unmapped
-                   10% output stalls     addresses read 0 and ignore writes, IDENTITY and
-                                         TABLE_DATA ignore writes, TABLE_ADDRESS keeps bits 7 to 0.
-                                         During traffic: PACKETS_GOOD never falls and never leads
-                                         the words seen. After: counters, clear on write, and the
-                                         table words of finished contexts and of an unused context
-                                         read zero.
+                   10% output stalls,    word stays exact, and accesses from the first ``reg_clk``
+                   ``+read_clear``       cycle after the release return correct data. After the
+                                         traffic, 96 more pulses cut counter reads (see below).
+registers          10% source gaps,      before traffic: IDENTITY, REVISION 1, reset values,
+                   10% output stalls     unmapped addresses read 0 and ignore writes, IDENTITY,
+                                         REVISION and TABLE_DATA ignore writes, TABLE_ADDRESS keeps
+                                         bits 7 to 0. During traffic: PACKETS_GOOD reads never add
+                                         up to more than the words seen. After: counters, clear on
+                                         write, and the table words of finished contexts and of an
+                                         unused context read zero.
 bank_hopping       no source gaps,       four fetches on bank 6 at once while writes go on, so read
                    10% output stalls,    queues fill and a push meets a pop. Then pool_words: blocks
                    then pool_words       of three words, the last two a cycle apart, so that a
@@ -187,6 +193,106 @@
 instead, which does not change the count. Lines and branches stay at 99.8%
 and 98.2%.
 
+Read-clear counters
+~~~~~~~~~~~~~~~~~~~
+
+Release 1.5 makes the four counters read-clear and puts REVISION at 0x01
+(interface, "Register map"). Every run takes each value it reads off the count
+it expects, and registers reads REVISION as 1 before and after writes to it.
+``+read_clear`` adds the tests below to errors, reset_clk and reset_reg. The
+bench sees no count inside the pool, so each test puts events at swept edges
+from a request and judges only the values read: every event must come out of
+exactly one read.
+
+- errors, during the traffic: each last word waits at the port until an access
+  of its counter has been raised, and moves 1 to 12 edges after the request.
+  Of every four packet ends of a kind, two meet a read, which must return the
+  count before it with or without that packet end, one moves freely, so that
+  the counter holds a count, and one meets a write, after which the counter
+  holds at most that packet end. Between packet ends ILLEGAL_TAGS and
+  DISCARDED_SYMBOLS are read in turn. The read at the end must return the rest
+  of each counter.
+- errors, after the traffic: for each offset from 6 edges before the request
+  to 13 after it, ILLEGAL_TAGS is read, written and read again, each access
+  with six illegal tags in a row on one lane from that offset.
+  DISCARDED_SYMBOLS goes the same way with four discarded SF7 symbols, one a
+  lane, started at the offset. The requests are raised a multiple of five
+  ``reg_clk`` cycles apart, which is 28 ``clk`` cycles within 24 ps, so that
+  they meet ``clk`` at nearly the same phase. Where both reads return the same
+  share of the burst, the write must leave exactly the rest, the events of its
+  own cycle and later. Each sweep must move the burst from wholly read to
+  wholly left, and the ILLEGAL_TAGS sweep must split a burst, which puts a tag
+  in the access's own cycle. Then 16 reads in a row meet illegal tags on random
+  lanes in every cycle, and reads of REVISION, IDENTITY, TABLE_ADDRESS and
+  TABLE_DATA must leave held counts as they are.
+- reset_clk: the sweep of cuts above adds at each offset a read of
+  ILLEGAL_TAGS that meets a count of 1 to 8 illegal tags, with illegal tags
+  presented again from the release on. A read acknowledged before the sweep
+  can end must return the count, and one acknowledged later no more than the
+  tags since the sweep. Two more reads, the first while tags still move, must
+  return the rest. Both outcomes must occur.
+- reset_reg: after the traffic, ``reg_rst_n`` falls 0 to 47 ``clk`` cycles
+  after the request of a read of ILLEGAL_TAGS that meets a count of 1 to 8,
+  once with ``reg_req`` dropped at the reset and once with it held. A read
+  acknowledged before the reset, or held through it, returns the count and the
+  next read 0. A dropped read leaves the count for the next read if the ``clk``
+  domain had not performed it, and 0 if it had. Both outcomes must occur.
+
+The pool counts a discarded symbol when its first beat moves, long before the
+grant at which the bench's model counts it, so a read of DISCARDED_SYMBOLS
+during traffic may lead the model by one symbol a lane. The interface does not
+say when a discard is counted.
+
+The write sweeps rest on one assumption that the interface does not state: a
+read and a write raised at the same phase of the clocks are performed the same
+number of ``clk`` edges after the request. Clear on write in registers and
+errors now meets counts that earlier reads have restarted, so the write sweeps
+and the writes over packet ends are the checks of a write that clears a count.
+
+With the RTL of release 1.5 the project's simulator printed these outcomes:
+
+==========  ===================================================================
+run         outcome
+==========  ===================================================================
+errors      packet ends in the read 3 good and 2 failed, left by it 5 and 2,
+            written over 3 and 2, with 221 other reads during the traffic.
+            ILLEGAL_TAGS sweep: burst wholly read at 6 offsets, split at 6,
+            wholly left at 8. DISCARDED_SYMBOLS sweep: 5, 2 and 13.
+reset_clk   counter reads acknowledged before ``rst_n`` 54, in the reset or
+            sweep 17, after the sweep 9. The cuts fall at other phases, and
+            the IDENTITY and TABLE_ADDRESS rows read 54, 16 and 10.
+reset_reg   dropped reads acknowledged before the reset 19, not performed 4,
+            performed and lost 25, and 48 held reads
+==========  ===================================================================
+
+Verilator printed the same, except that one dropped read of reset_reg was
+acknowledged before the reset instead of lost, since the random data differ.
+``+seed`` 2 to 6 passed as well. On release 1.4.1, RTL and netlists alike,
+each of the four runs fails at its first new check:
+
+- errors: ``BENCH FAIL: ILLEGAL_TAGS read 1 during traffic, with 0 seen since
+  the read before (cycle 891, 6363.3 ns)``
+- reset_clk: ``BENCH FAIL: ILLEGAL_TAGS reads 0, 112 and 215 after rst_n cut
+  the first 0 cycles into it, with 215 tags since the sweep (cycle 24923,
+  178003.3 ns)``
+- reset_reg: ``BENCH FAIL: ILLEGAL_TAGS read 8 the second time after
+  reg_rst_n cut a read of a count of 8 (cycle 23624, 168723.3 ns)``
+- registers: ``BENCH FAIL: register 01 (REVISION): expected 00000001, read
+  00000000 (cycle 393, 2803.3 ns)``
+
+With the bench's accounting set to the rules of release 1.4.1 (a read leaves
+the count, REVISION reads 0), errors passes its traffic part and fails in the
+write sweeps, where a tag or discard in the write's own cycle is lost:
+``BENCH FAIL: ILLEGAL_TAGS write with 6 events from edge 0 after the request
+left 0, where reads at the same point returned 5 of them and left 1``, and for
+DISCARDED_SYMBOLS, swept first, ``4 events from edge -2 ... left 0, where reads
+at the same point returned 3 of them and left 1``.
+
+The tests add about 0.35 s to errors, 0.6 s to reset_clk and 0.3 s to
+reset_reg in Verilator. On a shared machine the twelve runs took 15.5 s there
+against 13.3 s without them, and 34.4 s against 34.5 s in the project's
+simulator, whose times include its builds and vary by a second or more.
+
 Lane testbench
 --------------
 
