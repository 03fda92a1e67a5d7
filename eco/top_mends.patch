--- a/rtl/kwle_writer.sv
+++ b/rtl/kwle_writer.sv
@@ -78,6 +78,7 @@
   logic         hdr_word_last;
   logic         hdr_partial;
   logic         hdr_first;
+  logic         hdr_counted;
 
   // Merge table
   logic [5:0]   table_valid;
@@ -328,7 +329,8 @@
         act_phase <= 1'b1;
         part_addr <= head_addr[act_src][24:0];
         if (act_src == 3'(HEADER)) begin
-          part_count    <= hdr_first ? 8'd0 : part_bits(1'b0, read_last, 7'd0, seg_hi[HEADER]);
+          part_count    <= (hdr_first || !hdr_counted) ? 8'd0 :
+                           part_bits(1'b0, read_last, 7'd0, seg_hi[HEADER]);
           part_required <= word_bits(read_last, seg_final[HEADER], final_hi);
         end else begin
           part_count    <= part_bits(read_first, read_last, seg_lo[act_src], seg_hi[act_src]);
@@ -443,11 +445,14 @@
       end
     end
 
+    // A word taken during ABORT returns no credit: the engine is cleared to
+    // four credits while the abort runs, and a burst stalled on W can go on
+    // taking its words after that
     always_ff @(posedge clk) begin
       if (!rst_n)
         bits_credit[e] <= 1'b0;
       else
-        bits_credit[e] <= take;
+        bits_credit[e] <= take && !aborting;
     end
 
     queue_room: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
@@ -455,10 +460,12 @@
   end
 
   // ---------------------------------------------------------------------
-  // Header register. Its last word waits in the merge table with no bits
-  // counted until the load step knows where the header ends. Word 0 waits
-  // there with no bits counted until START2 brings the lead-in, which then
-  // counts every lead-in and header bit of the word.
+  // Header register. A word from the header's stream that goes to the merge
+  // table counts no bits, whenever it is granted (hdr_counted is 0). Its last
+  // word waits in the merge table until the load step knows where the header
+  // ends, and the word injected after it counts the header's bits there. Word
+  // 0 waits there until START2 brings the lead-in, which then counts every
+  // lead-in and header bit of the word.
   // ---------------------------------------------------------------------
 
   logic         hdr_take;
@@ -479,21 +486,25 @@
       hdr_word_last <= 1'b0;
       hdr_partial   <= 1'b0;
       hdr_first     <= 1'b1;
+      hdr_counted   <= 1'b0;
     end else if (lead) begin
       hdr_held      <= 1'b1;
       hdr_word      <= lead_data & lead_mask;
       hdr_word_last <= hdr_first;
       hdr_partial   <= 1'b1;
       hdr_first     <= 1'b0;
+      hdr_counted   <= 1'b1;
     end else if (hdr_inject) begin
       hdr_held      <= 1'b1;
       hdr_word      <= 128'd0;
       hdr_word_last <= 1'b1;
       hdr_partial   <= 1'b1;
+      hdr_counted   <= 1'b1;
     end else if (hdr_valid && !hdr_held && !aborting) begin
       hdr_held      <= 1'b1;
       hdr_word      <= hdr_data;
       hdr_word_last <= hdr_last;
+      hdr_counted   <= 1'b0;
       hdr_partial   <= hdr_first || (hdr_last &&
                        (seg_hi[HEADER] != word_bits(1'b1, seg_final[HEADER], final_hi)));
     end else if (hdr_take) begin
--- a/rtl/kwle_regs.sv
+++ b/rtl/kwle_regs.sv
@@ -3,7 +3,12 @@
 // the core acknowledges only after a status message sent after the command
 // has been delivered, so the pclk copy of STATUS is current when the
 // handshake ends. Status, results and interrupt events go from clk to pclk
-// as a snapshot held by the core and qualified by a two-phase toggle.
+// as a snapshot held by the core and qualified by a two-phase toggle. While
+// presetn is seen in the core, the core returns its toggle to 0, the value
+// that the pclk side takes at reset, so that no message from before the
+// reset is taken after it; the core's first message after it carries the
+// status even while the codes are built, with a flag that says whether the
+// results may be copied.
 module kwle_regs (
   input  logic         pclk,
   input  logic         apb_rst_n,
@@ -77,6 +82,8 @@
   logic [5:0]  snap_status;
   logic [2:0]  snap_events;
   logic        snap_fresh;
+  logic        snap_results;
+  logic        results_owed;
   logic [31:0] snap_cycles;
   logic [2:0]  pending_events;
   logic        resend;
@@ -114,11 +121,15 @@
   assign link_busy      = stat_req ^ stat_ack_core;
   assign status_changed = (status_now != snap_status) || (pass_cycles != snap_cycles);
 
-  // The codes' results change only while results_hold is 1, so no message
-  // is started then; the sequencer starts the codes only on an idle link.
-  assign send = !link_busy && !results_hold && !apb_down_core &&
-                (status_changed || resend || (pending_events != 3'd0) ||
-                 (events_now != 3'd0) || (cmd_state == C_SEND));
+  // The codes' results change only while results_hold is 1, so a message
+  // started then carries the status alone (snap_results = 0), and only the
+  // first message after a reset is started then; the sequencer starts the
+  // codes only on an idle link. A message with the results follows one
+  // without them once the hold ends.
+  assign send = !link_busy && !apb_down_core &&
+                (resend ||
+                 (!results_hold && (status_changed || results_owed || (pending_events != 3'd0) ||
+                                    (events_now != 3'd0) || (cmd_state == C_SEND))));
 
   // Synchronizer outputs read 0 for two cycles after the reset, so a request
   // still held from before the reset is recognized only after they settle.
@@ -185,10 +196,13 @@
       snap_status    <= 6'b00_1000;
       snap_events    <= 3'd0;
       snap_fresh     <= 1'b0;
+      snap_results   <= 1'b0;
       snap_cycles    <= 32'd0;
       pending_events <= 3'd0;
       resend         <= 1'b1;
+      results_owed   <= 1'b0;
     end else if (apb_down_core) begin
+      stat_req       <= 1'b0;
       pending_events <= 3'd0;
       resend         <= 1'b1;
     end else if (send) begin
@@ -197,8 +211,10 @@
       snap_cycles    <= pass_cycles;
       snap_events    <= pending_events | events_now;
       snap_fresh     <= resend;
+      snap_results   <= !results_hold;
       pending_events <= 3'd0;
       resend         <= 1'b0;
+      results_owed   <= results_hold;
     end else begin
       pending_events <= pending_events | events_now;
     end
@@ -323,9 +339,11 @@
       copy_err_stream  <= snap_status[4];
       copy_err_bresp   <= snap_status[5];
       copy_cycles      <= snap_cycles;
-      copy_coded_bits  <= coded_bits;
-      copy_header_bits <= header_bits;
-      copy_band_size   <= band_size;
+      if (snap_results) begin
+        copy_coded_bits  <= coded_bits;
+        copy_header_bits <= header_bits;
+        copy_band_size   <= band_size;
+      end
     end
   end
 
@@ -378,12 +396,16 @@
   assign start1_ok     = !view_busy && !core_down && !channel_busy && !abort_queued;
   assign start2_ok     = start1_ok && view_pass1_done;
   assign command_error = command_multi || (command[0] && !start1_ok) ||
-                         (command[1] && !start2_ok);
+                         (command[1] && !start2_ok) || (command[2] && core_down);
 
-  // A start written before the first status message after an APB reset
-  // waits for it, rather than being judged on reset values.
+  // A start, or a read of STATUS or a result, before the first status
+  // message after an APB reset waits for it, rather than being judged on,
+  // or returning, reset values.
+  logic reads_core;
+  assign reads_core = aligned && (index == 10'd2 || (index >= 10'd15 && index <= 10'd23));
   assign stall   = !settled ||
-                   (apb_pwrite && is_ctrl && (command[0] || command[1]) && stale && !core_down);
+                   (stale && !core_down &&
+                    ((apb_pwrite && is_ctrl && (command[0] || command[1])) || (!apb_pwrite && reads_core)));
   assign perform = access && !stall;
 
   assign write_error = (apb_pstrb != 4'hf) || !is_known ||
