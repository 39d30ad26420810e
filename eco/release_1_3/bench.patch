diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -37,6 +37,9 @@
 cycle every line since the last X must have been matched and the flags must equal the F line. The run then prints
 ``BENCH PASS``. The first failed check ends the run with ``BENCH FAIL``, the case, the cycle and the reason.
 
+Status bit 6 (``masked``) has no ``sb_`` port, so a case checks it only in the readback words of its status reads. The
+F line never holds it, and an F line with bit 3 or bit 6 set fails the run.
+
 Checks
 ------
 
@@ -108,7 +111,14 @@
                                                                  in the cycle before an sof and right after an event's
                                                                  last word, with masked seeds in words 0 and 287, a
                                                                  reset clearing the mask, bit 31 and the revision read
-                                                                 back
+                                                                 back; then the masked flag (release 1.3) set by a
+                                                                 flagged tower with the mask on and read back after
+                                                                 every step, the mask set and cleared by writes in the
+                                                                 cycle before an sof, the mask off, a too-close event
+                                                                 and packets with bit 15 set, short and cut events, a
+                                                                 status clear in the cycle before a flagged sof, a
+                                                                 one-cycle reset in an event whose every word is
+                                                                 flagged
 ================================================================ =======================================================
 
 The workload run prints two figures:
@@ -295,3 +305,47 @@
                                                                              ACCUMULATE phase, and a reset puts both
                                                                              versions in IDLE.
 ============= ============================================================== ============================================
+
+Masked flag mutants
+-------------------
+
+Release 1.3's masked flag was tried against ten changes made by hand, each in a copy of the patched RTL and run in the
+simulator through ``mask``, whose second half holds the flag's steps, since the bench takes twelve runs at most. The
+sign-off command's own mutant check runs in the release's sign-off. The cycles are those of the first failed check, and
+the lines are those of the patched RTL. A flagged word sampled at the pins at edge n sets the flag at edge n+2.
+
+=========================== ============================================= ============================================
+Place                       Change                                        First failure
+=========================== ============================================= ============================================
+top_ingest.sv 81            packet words set the flag                     ``mask`` cycle 359, status 40 where 00 is
+                                                                          expected
+top_ingest.sv 81            the words of a too-close event set the flag   ``mask`` cycle 8441, status 43 where 03 is
+                                                                          expected
+top_ingest.sv 76            only tower 0's bit 15 is read                 ``mask`` cycle 6439, status 00 where 40 is
+                                                                          expected
+top_ingest.sv 76            bit 14 in place of bit 15                     ``mask`` cycle 8441, status 43 where 03 is
+                                                                          expected
+top_ingest.sv 85            the set taken from the unregistered word, so  ``mask`` cycle 6439, status 00 where 40 is
+                            that it meets the mask of its own cycle       expected
+top_control_registers.sv 71 a second register without reset delays the    ``mask`` cycle 12031, status 40 after the
+                            set to edge n+3                               reset where 00 is expected
+top_control_registers.sv 68 ``masked`` loses its reset                    ``mask`` cycle 359, X in the status
+                                                                          readback, and the reset-X check
+top_control_registers.sv 71 a clear wins over a set at the same edge      survives every case
+top_control_registers.sv 71 a second register with reset delays the set   survives every case
+                            to edge n+3
+top_control_registers.sv 71 the set at edge n+1, from the unregistered    survives every case
+                            word and the value that ``mask_enable`` takes
+                            next
+=========================== ============================================= ============================================
+
+The last three survive because no case can put a status clear at the edge of a set or just after it. A status write
+clears the flag two edges after its payload word is sampled. An event's sof ends any packet, so a payload word is never
+at the pins in the cycle of a written event word or in the cycle after one, and a clear lands at edge n+1 or earlier, or
+at n+4 or later. A set at n+1, n+2 or n+3 therefore gives the same readback in every case, and a set never meets a clear
+at the same edge, so the rule that the set wins cannot be seen at the ports. In ``mask`` the status clear whose
+payload is in the cycle before a flagged sof lands one edge before the set. Only a status read whose register sample
+falls between two of these edges tells the timing mutants apart. In an idle readback path the register is sampled three
+edges after the read's header, but the model gives a read a window of about 100 cycles and refuses one across a change
+of the flag, because the specification sets no read latency. The edges above were read from the RTL and seen in
+simulation. No proof was run.
diff -ruN a/tb/supercluster_builder_tb.sv b/tb/supercluster_builder_tb.sv
--- a/tb/supercluster_builder_tb.sv
+++ b/tb/supercluster_builder_tb.sv
@@ -282,6 +282,11 @@
             fail($sformatf("%s line %0d: bad F line", path, line_number));
             break;
           end
+          // Bit 3 is reserved and bit 6 (masked towers) has no sb_ port, so the F line cannot hold them.
+          if (first[63:6] != '0 || first[3]) begin
+            fail($sformatf("%s line %0d: F line %h sets a status bit without an sb_ port", path, line_number, first));
+            break;
+          end
           final_flags = first[5:0];
           have_final_flags = 1'b1;
         end
@@ -366,6 +371,7 @@
   endfunction
 
   // STATUS WRITES
+  // Only bits 5:0 are tracked. Bit 6 has no port and is checked in the readback words alone.
   int status_skip = -1;         // payload words before the status item, -1 when no write is pending
   int clear_from [6];
   int clear_until [6];
diff -ruN a/tests/reset_x/reset_x_tb.sv b/tests/reset_x/reset_x_tb.sv
--- a/tests/reset_x/reset_x_tb.sv
+++ b/tests/reset_x/reset_x_tb.sv
@@ -7,8 +7,7 @@
   localparam int UNKNOWN_CYCLES = 3;    // rst_n unknown, every register still X
   localparam int RESET_CYCLES = 2;      // one cycle is the minimum
   localparam int RESET_DEPTH = 4;       // rst_n port to every register
-  localparam int PACKET_CYCLE = 2;      // counted from the first ready cycle, one read a cycle
-  localparam logic [7:0] TOP_REVISION = 8'd3;
+  localparam logic [7:0] TOP_REVISION = 8'd4;
   localparam int EVENT_CYCLE = 8;
   localparam int RUN_CYCLES = 900;      // from the first ready cycle, past the event's trailer
   localparam int REPORT_LIMIT = 20;
@@ -78,10 +77,14 @@
     return word;
   endfunction
 
-  // A read of one control register, one item: the thresholds with mask_enable, then the identity
-  localparam logic [15:0] READ_ADDRESSES [2] = '{16'd0, 16'd2};
-  localparam logic [31:0] READ_VALUES [2] = '{{6'd0, NEIGHBOUR_THRESHOLD_RESET, 6'd0, SEED_THRESHOLD_RESET},
-                                              {IDENTITY, TOP_REVISION, 8'(SWEEP_ROWS)}};
+  // Reads of one control register each, counted from the first ready cycle: the thresholds with mask_enable, the
+  // status and the identity, then the status again after the trailer. Bit 6 of the status (masked towers) has no
+  // port, so these reads are the only check that it is known.
+  localparam int READS = 4;
+  localparam int READ_CYCLES [READS] = '{2, 3, 4, 860};
+  localparam logic [15:0] READ_ADDRESSES [READS] = '{16'd0, 16'd1, 16'd2, 16'd1};
+  localparam logic [31:0] READ_VALUES [READS] = '{{6'd0, NEIGHBOUR_THRESHOLD_RESET, 6'd0, SEED_THRESHOLD_RESET},
+                                                  32'd0, {IDENTITY, TOP_REVISION, 8'(SWEEP_ROWS)}, 32'd0};
 
   function automatic logic [127:0] read_header(input int item);
     logic [127:0] word;
@@ -127,7 +130,7 @@
       trailer_word = sc_data;
     end
     if (sc_valid === 1'b1 && sc_readback === 1'b1) begin
-      if (readbacks >= 2 || sc_data[51:0] !== {4'd0, READ_ADDRESSES[readbacks], READ_VALUES[readbacks]}) begin
+      if (readbacks >= READS || sc_data[51:0] !== {4'd0, READ_ADDRESSES[readbacks], READ_VALUES[readbacks]}) begin
         errors++;
         $error("cycle %0d: readback word %h", cycle, sc_data);
       end
@@ -162,9 +165,11 @@
       tower_valid = 1'b0;
       tower_sof = 1'b0;
       tower_data = '0;
-      if (cycle == PACKET_CYCLE || cycle == PACKET_CYCLE + 1) begin
-        tower_valid = 1'b1;
-        tower_data = read_header(cycle - PACKET_CYCLE);
+      foreach (READ_CYCLES[i]) begin
+        if (cycle == READ_CYCLES[i]) begin
+          tower_valid = 1'b1;
+          tower_data = read_header(i);
+        end
       end
       if (cycle >= EVENT_CYCLE && cycle < EVENT_CYCLE + EVENT_WORDS) begin
         tower_valid = 1'b1;
@@ -174,14 +179,14 @@
       @(negedge clk);
     end
 
-    // the run must have carried a trailer and both readback words
+    // the run must have carried a trailer and every readback word
     if (trailers != 1) begin
       errors++;
       $error("%0d trailers, expected one", trailers);
     end
-    if (readbacks != 2) begin
+    if (readbacks != READS) begin
       errors++;
-      $error("%0d readback words, expected two", readbacks);
+      $error("%0d readback words, expected %0d", readbacks, READS);
     end
     $display("RESET-X: reset of %0d cycles from an unknown start, %0d cycles checked, %0d trailer (%h), %0d readbacks",
              RESET_CYCLES, checked, trailers, trailer_word, readbacks);
