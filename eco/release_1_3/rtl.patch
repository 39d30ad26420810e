diff -ruN a/rtl/supercluster_builder.sv b/rtl/supercluster_builder.sv
--- a/rtl/supercluster_builder.sv
+++ b/rtl/supercluster_builder.sv
@@ -42,6 +42,7 @@
   logic [127:0] word_data;
   logic         packet_word;
   logic         event_write;
+  logic         flagged_write;
   logic [1:0]   event_tile;
   logic [5:0]   event_row;
   logic         event_half;
@@ -62,6 +63,7 @@
     .word_data(word_data),
     .packet_word(packet_word),
     .event_write(event_write),
+    .flagged_write(flagged_write),
     .event_tile(event_tile),
     .event_row(event_row),
     .event_half(event_half),
@@ -128,6 +130,7 @@
     .packet_error(packet_error),
     .event_flags(event_flags),
     .event_complete(event_complete),
+    .flagged_write(flagged_write),
     .read_address(control_address),
     .seed_threshold(seed_threshold),
     .neighbour_threshold(neighbour_threshold),
diff -ruN a/rtl/top_control_registers.sv b/rtl/top_control_registers.sv
--- a/rtl/top_control_registers.sv
+++ b/rtl/top_control_registers.sv
@@ -11,6 +11,7 @@
   input  logic        packet_error,
   input  logic [2:0]  event_flags,      // seed overflow, supercluster overflow, sweep limit
   input  logic        event_complete,
+  input  logic        flagged_write,    // the last event word had bit 15 set in a tower
   input  logic [1:0]  read_address,
 
   output logic [9:0]  seed_threshold,
@@ -20,12 +21,13 @@
   output logic [31:0] read_data
 );
 
-  localparam logic [7:0] REVISION = 8'd3;
+  localparam logic [7:0] REVISION = 8'd4;
 
   logic [7:0]  revision;
   logic [31:0] identity_word;
 
-  logic [5:0]  status_clear;
+  logic        masked;
+  logic [6:0]  status_clear;
   logic [5:0]  status_set;
   logic [4:0]  sticky;
   logic [31:0] events;
@@ -45,7 +47,7 @@
 
   // STATUS
   // A flag raised in the cycle of a clear stays set.
-  assign status_clear = (control_write && write_address == 2'd1) ? write_data[5:0] : 6'd0;
+  assign status_clear = (control_write && write_address == 2'd1) ? write_data[6:0] : 7'd0;
   // Bit 3 is reserved and reads as zero.
   assign status_set = {event_flags[2:1], 1'b0, event_flags[0], packet_error, framing_error};
 
@@ -59,6 +61,17 @@
 
   assign status = {sticky[4:3], 1'b0, sticky[2:0]};
 
+  // MASKED TOWERS
+  // The ingest registers the flagged word once, so that it meets mask_enable in the cycle in which the tile registers
+  // apply the mask to the same word. A write just before an sof has reached the register by then.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      masked <= 1'b0;
+    end else begin
+      masked <= (masked & ~status_clear[6]) | (flagged_write & mask_enable);
+    end
+  end
+
   // EVENT COUNT
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -82,7 +95,7 @@
   always_comb begin
     case (read_address)
       2'd0: read_data = {mask_enable, 5'd0, neighbour_threshold, 6'd0, seed_threshold};
-      2'd1: read_data = {26'd0, status};
+      2'd1: read_data = {25'd0, masked, status};
       2'd2: read_data = identity_word;
       default: read_data = events;
     endcase
diff -ruN a/rtl/top_ingest.sv b/rtl/top_ingest.sv
--- a/rtl/top_ingest.sv
+++ b/rtl/top_ingest.sv
@@ -12,6 +12,7 @@
   output logic [127:0] word_data,
   output logic         packet_word,      // valid word outside an event
   output logic         event_write,      // event word for the tiles
+  output logic         flagged_write,    // registered: an event word with bit 15 set in a tower
   output logic [1:0]   event_tile,
   output logic [5:0]   event_row,
   output logic         event_half,
@@ -40,6 +41,9 @@
   logic       spaced;
   logic       continue_word;
   logic       last_word;
+  logic [7:0] tower_flags;     // bit 15 of each tower of the registered word
+  logic       word_written;    // the last word went to the tiles
+  logic       word_flagged;    // the last word had bit 15 set in a tower
 
   // PIN REGISTERS
   always_ff @(posedge clk) begin
@@ -65,6 +69,20 @@
   assign packet_word = word_valid & ~word_sof & ~in_event;
   assign last_word = continue_word & (block == 2'd3) & upper & (row == 6'd0);
   assign event_accept = last_word & spacing_ok;
+
+  // FLAGGED TOWERS
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      tower_flags[i] = word_data[16*i+15];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    word_written <= event_write;
+    word_flagged <= |tower_flags;
+  end
+
+  assign flagged_write = word_written & word_flagged;
   assign event_framing = (in_event & ~word_valid) | (in_event & event_start) | (last_word & ~spacing_ok);
 
   // TILE ORDER OF THIS WORD
