diff -ruN a/rtl/supercluster_builder.sv b/rtl/supercluster_builder.sv
--- a/rtl/supercluster_builder.sv
+++ b/rtl/supercluster_builder.sv
@@ -43,6 +43,7 @@
   logic         packet_word;
   logic         event_write;
   logic         flagged_write;
+  logic         odd_write;
   logic [1:0]   event_tile;
   logic [5:0]   event_row;
   logic         event_half;
@@ -64,6 +65,7 @@
     .packet_word(packet_word),
     .event_write(event_write),
     .flagged_write(flagged_write),
+    .odd_write(odd_write),
     .event_tile(event_tile),
     .event_row(event_row),
     .event_half(event_half),
@@ -131,6 +133,7 @@
     .event_flags(event_flags),
     .event_complete(event_complete),
     .flagged_write(flagged_write),
+    .odd_write(odd_write),
     .read_address(control_address),
     .seed_threshold(seed_threshold),
     .neighbour_threshold(neighbour_threshold),
diff -ruN a/rtl/top_control_registers.sv b/rtl/top_control_registers.sv
--- a/rtl/top_control_registers.sv
+++ b/rtl/top_control_registers.sv
@@ -12,6 +12,7 @@
   input  logic [2:0]  event_flags,      // seed overflow, supercluster overflow, sweep limit
   input  logic        event_complete,
   input  logic        flagged_write,    // the last event word had bit 15 set in a tower
+  input  logic        odd_write,        // the last event word had odd parity of bit 14 over its towers
   input  logic [1:0]  read_address,
 
   output logic [9:0]  seed_threshold,
@@ -21,13 +22,14 @@
   output logic [31:0] read_data
 );
 
-  localparam logic [7:0] REVISION = 8'd5;
+  localparam logic [7:0] REVISION = 8'd6;
 
   logic [7:0]  revision;
   logic [31:0] identity_word;
 
   logic        masked;
-  logic [6:0]  status_clear;
+  logic        odd_check;
+  logic [7:0]  status_clear;
   logic [5:0]  status_set;
   logic [4:0]  sticky;
   logic [31:0] events;
@@ -47,7 +49,7 @@
 
   // STATUS
   // A flag raised in the cycle of a clear stays set.
-  assign status_clear = (control_write && write_address == 2'd1) ? write_data[6:0] : 7'd0;
+  assign status_clear = (control_write && write_address == 2'd1) ? write_data[7:0] : 8'd0;
   // Bit 3 is reserved and reads as zero.
   assign status_set = {event_flags[2:1], 1'b0, event_flags[0], packet_error, framing_error};
 
@@ -72,6 +74,15 @@
     end
   end
 
+  // ODD CHECK
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      odd_check <= 1'b0;
+    end else begin
+      odd_check <= (odd_check & ~status_clear[7]) | odd_write;
+    end
+  end
+
   // EVENT COUNT
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -95,7 +106,7 @@
   always_comb begin
     case (read_address)
       2'd0: read_data = {mask_enable, 5'd0, neighbour_threshold, 6'd0, seed_threshold};
-      2'd1: read_data = {25'd0, masked, status};
+      2'd1: read_data = {24'd0, odd_check, masked, status};
       2'd2: read_data = identity_word;
       default: read_data = events;
     endcase
diff -ruN a/rtl/top_ingest.sv b/rtl/top_ingest.sv
--- a/rtl/top_ingest.sv
+++ b/rtl/top_ingest.sv
@@ -13,6 +13,7 @@
   output logic         packet_word,      // valid word outside an event
   output logic         event_write,      // event word for the tiles
   output logic         flagged_write,    // registered: an event word with bit 15 set in a tower
+  output logic         odd_write,        // registered: an event word with odd parity of bit 14 over its towers
   output logic [1:0]   event_tile,
   output logic [5:0]   event_row,
   output logic         event_half,
@@ -44,6 +45,8 @@
   logic [7:0] tower_flags;     // bit 15 of each tower of the registered word
   logic       word_written;    // the last word went to the tiles
   logic       word_flagged;    // the last word had bit 15 set in a tower
+  logic [7:0] tower_checks;    // bit 14 of each tower of the registered word
+  logic       word_odd;        // the last word had odd parity of bit 14 over its towers
 
   // PIN REGISTERS
   always_ff @(posedge clk) begin
@@ -74,6 +77,7 @@
   always_comb begin
     for (int i = 0; i < 8; i++) begin
       tower_flags[i] = word_data[16*i+15];
+      tower_checks[i] = word_data[16*i+14];
     end
   end
 
@@ -82,7 +86,17 @@
     word_flagged <= |tower_flags;
   end
 
+  // A one-cycle reset must not let the word before it set the odd check after it.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      word_odd <= 1'b0;
+    end else begin
+      word_odd <= ^tower_checks;
+    end
+  end
+
   assign flagged_write = word_written & word_flagged;
+  assign odd_write = word_written & word_odd;
   assign event_framing = (in_event & ~word_valid) | (in_event & event_start) | (last_word & ~spacing_ok);
 
   // TILE ORDER OF THIS WORD
