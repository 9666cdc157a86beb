--- a/rtl/register_file.sv	2026-12-23 05:27:07.454270265 +0000
+++ b/rtl/register_file.sv	2026-12-23 05:27:07.977192602 +0000
@@ -2,7 +2,7 @@
 // A request seen through the synchronizer is latched with the command that the register port holds, performed
 // once (not before the table sweep has ended) and acknowledged with a level that stays high until the request
 // falls. Table words are read through the block manager. The counters add the event pulses of the stations, the
-// merge and the context engine, and a write clears one. An event in the clear's cycle is lost.
+// merge and the context engine. A read or a write clears one, and the events of that cycle start the new count.
 module register_file (
   input  logic        clk,
   input  logic        rst_n,
@@ -27,8 +27,10 @@
 );
 
   localparam logic [31:0] IDENTITY_VALUE = 32'h434F5744;
+  localparam logic [31:0] REVISION_VALUE = 32'h00000001;
 
   localparam logic [7:0] IDENTITY          = 8'h00;
+  localparam logic [7:0] REVISION          = 8'h01;
   localparam logic [7:0] PACKETS_GOOD      = 8'h02;
   localparam logic [7:0] PACKETS_FAILED    = 8'h03;
   localparam logic [7:0] ILLEGAL_TAGS      = 8'h04;
@@ -77,7 +79,7 @@
 
   assign illegal_count = 3'(illegal_events[0]) + 3'(illegal_events[1]) + 3'(illegal_events[2])
                        + 3'(illegal_events[3]);
-  assign clearing = state == EXECUTE && command_write;
+  assign clearing = state == EXECUTE;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -87,25 +89,25 @@
       discarded_symbols <= '0;
     end else begin
       if (clearing && command_address == PACKETS_GOOD) begin
-        packets_good <= '0;
+        packets_good <= 32'(packet_good_event);
       end else if (packet_good_event) begin
         packets_good <= packets_good + 32'd1;
       end
 
       if (clearing && command_address == PACKETS_FAILED) begin
-        packets_failed <= '0;
+        packets_failed <= 32'(packet_failed_event);
       end else if (packet_failed_event) begin
         packets_failed <= packets_failed + 32'd1;
       end
 
       if (clearing && command_address == ILLEGAL_TAGS) begin
-        illegal_tags <= '0;
+        illegal_tags <= 32'(illegal_count);
       end else begin
         illegal_tags <= illegal_tags + 32'(illegal_count);
       end
 
       if (clearing && command_address == DISCARDED_SYMBOLS) begin
-        discarded_symbols <= '0;
+        discarded_symbols <= 32'(discard_event);
       end else if (discard_event) begin
         discarded_symbols <= discarded_symbols + 32'd1;
       end
@@ -118,6 +120,7 @@
   always_comb begin
     case (command_address)
       IDENTITY:          register_value = IDENTITY_VALUE;
+      REVISION:          register_value = REVISION_VALUE;
       PACKETS_GOOD:      register_value = packets_good;
       PACKETS_FAILED:    register_value = packets_failed;
       ILLEGAL_TAGS:      register_value = illegal_tags;
