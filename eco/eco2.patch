diff --git a/rtl/ipcd_dictionary.sv b/rtl/ipcd_dictionary.sv
index d5c9de3..85e3eda 100644
--- a/rtl/ipcd_dictionary.sv
+++ b/rtl/ipcd_dictionary.sv
@@ -374,7 +374,7 @@ module ipcd_dictionary (
       batch_delta <= line_delta;
       batch_reject <= line_reject;
       batch_entries <= line_entries;
-      batch_value_rows <= 10'((line_values_bytes + 13'd15) >> 4);
+      batch_value_rows <= 10'(({1'b0, line_values_bytes} + 14'd15) >> 4);
       batch_first_entry <= line_delta ? version_entries[{line_id, line_slot}] : 10'd0;
       batch_first_row <= line_delta ? version_rows[{line_id, line_slot}] : 8'd0;
       batch_open <= version_open[{line_id, line_slot}];
@@ -403,7 +403,7 @@ module ipcd_dictionary (
       low_valid <= ~check_refused & batch_first_entry[0];
     end
     else if (state == WRITER_START && line_kind == KIND_OFFSETS && !rebase_known) begin
-      rebase <= {20'd0, batch_first_row, 4'd0} - line_data[31:0];
+      rebase <= {20'd0, batch_first_row, 4'd0};
     end
     else if (state == WRITER_MERGE_CAPTURE) begin
       low_entry <= offsets_read[63:0];
diff --git a/rtl/ipcd_sequencer.sv b/rtl/ipcd_sequencer.sv
index cdbbd5b..2d09d31 100644
--- a/rtl/ipcd_sequencer.sv
+++ b/rtl/ipcd_sequencer.sv
@@ -87,6 +87,7 @@ module ipcd_sequencer (
   logic [127:0] descriptor;
 
   logic        done_registered;
+  logic        transfer_registered;
   logic        finish;
   logic [23:0] message_count;
 
@@ -247,13 +248,19 @@ module ipcd_sequencer (
   end
 
   // finish of the oldest released batch
+  // a batch counts as released from the cycle after its transfer, so that a pulse finishes only a batch
+  // transferred before it, never one still waiting in the register or transferred with it
   assign finish = done_registered & (released_unfinished != 6'd0);
 
   always_ff @(posedge clk_core) begin
-    if (core_reset)
+    if (core_reset) begin
       done_registered <= 1'b0;
-    else
+      transfer_registered <= 1'b0;
+    end
+    else begin
       done_registered <= qe_batch_done;
+      transfer_registered <= qe_batch_valid & qe_batch_ready;
+    end
   end
 
   always_ff @(posedge clk_core) begin
@@ -263,7 +270,7 @@ module ipcd_sequencer (
       finish_valid <= 1'b0;
     end
     else begin
-      released_unfinished <= released_unfinished + 6'(pop) - 6'(finish);
+      released_unfinished <= released_unfinished + 6'(transfer_registered) - 6'(finish);
       finish_valid <= finish;
       if (finish)
         slot_finish <= slot_finish + 6'd1;
