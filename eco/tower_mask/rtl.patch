diff -ruN a/rtl/supercluster_builder.sv b/rtl/supercluster_builder.sv
--- a/rtl/supercluster_builder.sv
+++ b/rtl/supercluster_builder.sv
@@ -114,6 +114,7 @@
   logic [1:0]  control_address;
   logic [9:0]  seed_threshold;
   logic [9:0]  neighbour_threshold;
+  logic        mask_enable;
   logic [5:0]  status;
   logic [31:0] control_data;
 
@@ -130,6 +131,7 @@
     .read_address(control_address),
     .seed_threshold(seed_threshold),
     .neighbour_threshold(neighbour_threshold),
+    .mask_enable(mask_enable),
     .status(status),
     .read_data(control_data)
   );
@@ -222,6 +224,7 @@
     .complete_event(complete_event),
     .seed_threshold(seed_threshold),
     .neighbour_threshold(neighbour_threshold),
+    .mask_enable(mask_enable),
     .feed_valid(feed_valid),
     .feed_row(feed_row),
     .feed_half(feed_half),
diff -ruN a/rtl/top_control_registers.sv b/rtl/top_control_registers.sv
--- a/rtl/top_control_registers.sv
+++ b/rtl/top_control_registers.sv
@@ -15,11 +15,14 @@
 
   output logic [9:0]  seed_threshold,
   output logic [9:0]  neighbour_threshold,
+  output logic        mask_enable,      // zero the ET of towers flagged in bit 15
   output logic [5:0]  status,
   output logic [31:0] read_data
 );
 
-  localparam logic [31:0] IDENTITY_WORD = {IDENTITY, REVISION, 8'(SWEEP_ROWS)};
+  // The partitions compile the package too, so the revision of the masking top is set here and not there.
+  localparam logic [7:0] TOP_REVISION = 8'd2;
+  localparam logic [31:0] IDENTITY_WORD = {IDENTITY, TOP_REVISION, 8'(SWEEP_ROWS)};
 
   logic [5:0]  status_clear;
   logic [5:0]  status_set;
@@ -31,9 +34,11 @@
     if (!rst_n) begin
       seed_threshold <= SEED_THRESHOLD_RESET;
       neighbour_threshold <= NEIGHBOUR_THRESHOLD_RESET;
+      mask_enable <= 1'b0;
     end else if (control_write && write_address == 2'd0) begin
       seed_threshold <= write_data[9:0];
       neighbour_threshold <= write_data[25:16];
+      mask_enable <= write_data[31];
     end
   end
 
@@ -65,7 +70,7 @@
   // READ PORT
   always_comb begin
     case (read_address)
-      2'd0: read_data = {6'd0, neighbour_threshold, 6'd0, seed_threshold};
+      2'd0: read_data = {mask_enable, 5'd0, neighbour_threshold, 6'd0, seed_threshold};
       2'd1: read_data = {26'd0, status};
       2'd2: read_data = IDENTITY_WORD;
       default: read_data = events;
diff -ruN a/rtl/top_feed.sv b/rtl/top_feed.sv
--- a/rtl/top_feed.sv
+++ b/rtl/top_feed.sv
@@ -16,6 +16,7 @@
   input  logic [7:0]         complete_event,
   input  logic [9:0]         seed_threshold,
   input  logic [9:0]         neighbour_threshold,
+  input  logic               mask_enable,
 
   output logic [3:0]         feed_valid,
   output logic [3:0][5:0]    feed_row,
@@ -88,12 +89,26 @@
   assign feed_valid = valid_stage[STAGES];
   assign feed_row = row_stage[STAGES];
   assign feed_half = half_stage[STAGES];
-  assign feed_data = data_stage[STAGES];
   assign feed_done = done_stage[STAGES];
   assign feed_event = event_stage[STAGES];
   assign feed_seed_threshold = seed_stage[STAGES];
   assign feed_neighbour_threshold = neighbour_stage[STAGES];
 
+  // TOWER MASK
+  // The gates follow the tile registers. A write of mask_enable whose payload word is at the pins in the cycle before
+  // an sof reaches the register in the cycle in which word 0 reaches the tile registers, a cycle after word 0 has left
+  // the reorder stage.
+  always_comb begin
+    for (int t = 0; t < 4; t++) begin
+      for (int i = 0; i < 8; i++) begin
+        feed_data[t][16*i +: 16] = data_stage[STAGES][t][16*i +: 16];
+        if (mask_enable && data_stage[STAGES][t][16*i+15]) begin
+          feed_data[t][16*i +: ET_BITS] = '0;
+        end
+      end
+    end
+  end
+
   // MERGER RELEASE
   always_ff @(posedge clk) begin
     if (!rst_n) begin
