--- a/rtl/pkf_record_engine.v
+++ b/rtl/pkf_record_engine.v
@@ -102,6 +102,7 @@
     reg                  issue_reads;
     reg [LABEL_BITS-1:0] issue_label;
     reg                  issue_forward;
+    reg                  issue_older;
     reg                  issue_first;
     reg [27:0]           issue_column_sum;
     reg [19:0]           issue_intensity;
@@ -112,6 +113,7 @@
     reg [LABEL_BITS-1:0] update_label;
     reg                  update_first;
     reg                  update_forward;
+    reg                  update_older;
     reg [27:0]           update_column_sum;
     reg [19:0]           update_intensity;
     reg [23:0]           update_row_low;
@@ -119,11 +121,12 @@
     reg [8:0]            update_count;
     reg [9:0]            update_flags;
 
-    // a flush of the record that the last flush is still writing takes that flush's sums instead
-    // of reading. when the writing flush started four cycles earlier, behind another flush, the new
-    // one waits a cycle instead
+    // A flush of a record that an earlier flush is still writing takes that flush's sums instead of
+    // reading. When the writing flush started four cycles earlier behind a flush of another record,
+    // its sums have moved on to the older pair of registers by the time they are added.
     wire head_recent = (flush_stage[2] & (issue_label == head_label)) | (flush_stage[3] & (update_label == head_label));
     wire head_behind = flush_stage[4] & (update_label == head_label);
+    wire head_older  = head_behind & flush_stage[2] & (issue_label != head_label);
 
     // Emission waits until every flush queued up to the last row end that closed roots has
     // written both words, the run flush of that row end included. Flushes finish in queue
@@ -135,10 +138,10 @@
     wire       drained    = (drain_count == 4'd0);
 
     wire slot_free   = ~flush_stage[1] & ~emit_stage[1];
-    wire flush_start = slot_free & ~queue_empty & ~head_behind;
+    wire flush_start = slot_free & ~queue_empty;
     wire emit_start  = slot_free & queue_empty & drained & emit_active & ~emit_settling & candidate_valid;
     wire slot_start  = flush_start | emit_start;
-    wire head_reads  = ~head_first & ~head_recent;
+    wire head_reads  = ~head_first & ~head_recent & ~head_behind;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -171,6 +174,25 @@
                 else $error("record engine: flush queue overflow");
     end
 
+    // The queue bound is proved for the labeler's arrival rule: over any window of n cycles, at
+    // most (n + 4) / 2 flushes. The excess of flushes over one every second cycle is checked here.
+    integer arrival_excess;
+
+    always @(posedge clk) begin
+        if (!rst_n)
+            arrival_excess <= 0;
+        else if (flush_valid)
+            arrival_excess <= arrival_excess + 1;
+        else if (arrival_excess > 0)
+            arrival_excess <= arrival_excess - 1;
+    end
+
+    always @(posedge clk) begin
+        if (rst_n && flush_valid)
+            assert (arrival_excess <= 3)
+                else $error("record engine: flushes arrive faster than the labeler's rule allows");
+    end
+
     wire issue_clk;
     pkf_clock_gate u_issue_gate (
         .clk         (clk),
@@ -184,6 +206,7 @@
             issue_reads      <= 1'b0;
             issue_label      <= {LABEL_BITS{1'b0}};
             issue_forward    <= 1'b0;
+            issue_older      <= 1'b0;
             issue_first      <= 1'b0;
             issue_column_sum <= 28'd0;
             issue_intensity  <= 20'd0;
@@ -193,7 +216,8 @@
         end else begin
             issue_reads      <= emit_start | head_reads;
             issue_label      <= emit_start ? candidate_label : head_label;
-            issue_forward    <= head_recent;
+            issue_forward    <= head_recent | head_behind;
+            issue_older      <= head_older;
             issue_first      <= head_first;
             issue_column_sum <= head_column_sum;
             issue_intensity  <= head_intensity;
@@ -217,6 +241,7 @@
             update_label      <= {LABEL_BITS{1'b0}};
             update_first      <= 1'b0;
             update_forward    <= 1'b0;
+            update_older      <= 1'b0;
             update_column_sum <= 28'd0;
             update_intensity  <= 20'd0;
             update_row_low    <= 24'd0;
@@ -227,6 +252,7 @@
             update_label      <= issue_label;
             update_first      <= issue_first;
             update_forward    <= issue_forward;
+            update_older      <= issue_older;
             update_column_sum <= issue_column_sum;
             update_intensity  <= issue_intensity;
             update_row_low    <= issue_row[3:0] * issue_intensity;
@@ -239,6 +265,8 @@
     // record adder operands, chosen one cycle ahead so that they start at flop outputs
     reg [63:0] previous_first;
     reg [63:0] previous_second;
+    reg [63:0] older_first;
+    reg [63:0] older_second;
     reg [63:0] sum_first;
     reg [63:0] sum_second;
 
@@ -246,6 +274,8 @@
     reg use_read;
     reg use_previous_first;
     reg use_previous_second;
+    reg use_older_first;
+    reg use_older_second;
     reg add_flush_first;
     reg add_flush_second;
     reg add_sum_first;
@@ -257,6 +287,8 @@
             use_read            <= 1'b0;
             use_previous_first  <= 1'b0;
             use_previous_second <= 1'b0;
+            use_older_first     <= 1'b0;
+            use_older_second    <= 1'b0;
             add_flush_first     <= 1'b0;
             add_flush_second    <= 1'b0;
             add_sum_first       <= 1'b0;
@@ -264,8 +296,10 @@
         end else begin
             second_word         <= flush_stage[3] | emit_stage[3];
             use_read            <= emit_stage[2] | emit_stage[3] | (flush_stage[2] & issue_reads) | (flush_stage[3] & ~update_first & ~update_forward);
-            use_previous_first  <= flush_stage[2] & issue_forward & ~issue_first;
-            use_previous_second <= flush_stage[3] & update_forward & ~update_first;
+            use_previous_first  <= flush_stage[2] & issue_forward & ~issue_older & ~issue_first;
+            use_previous_second <= flush_stage[3] & update_forward & ~update_older & ~update_first;
+            use_older_first     <= flush_stage[2] & issue_older & ~issue_first;
+            use_older_second    <= flush_stage[3] & update_older & ~update_first;
             add_flush_first     <= flush_stage[2];
             add_flush_second    <= flush_stage[3];
             add_sum_first       <= emit_stage[2] & ~emit_first_stage[2];
@@ -294,9 +328,17 @@
     wire [63:0] flush_addend_first  = {8'd0, update_intensity, 8'd0, update_column_sum};
     wire [63:0] flush_addend_second = {1'b0, update_flags, 8'd0, update_count, 8'd0, row_sum};
 
+    always @(posedge clk) begin
+        if (rst_n && (use_read | use_previous_first | use_previous_second | use_older_first | use_older_second))
+            assert (use_read + use_previous_first + use_previous_second + use_older_first + use_older_second == 1)
+                else $error("record engine: more than one source for a record word");
+    end
+
     wire [63:0] stored = ({64{use_read}} & read_word) |
                          ({64{use_previous_first}} & previous_first) |
-                         ({64{use_previous_second}} & previous_second);
+                         ({64{use_previous_second}} & previous_second) |
+                         ({64{use_older_first}} & older_first) |
+                         ({64{use_older_second}} & older_second);
     wire [63:0] addend = ({64{add_flush_first}} & flush_addend_first) |
                          ({64{add_flush_second}} & flush_addend_second) |
                          ({64{add_sum_first}} & sum_first) |
@@ -424,6 +466,21 @@
             previous_second <= word_sum;
     end
 
+    // the sums before the last, for a flush four cycles behind
+    always @(posedge previous_first_clk or negedge rst_n) begin
+        if (!rst_n)
+            older_first <= 64'd0;
+        else
+            older_first <= previous_first;
+    end
+
+    always @(posedge previous_second_clk or negedge rst_n) begin
+        if (!rst_n)
+            older_second <= 64'd0;
+        else
+            older_second <= previous_second;
+    end
+
     // closed roots waiting for emission
     reg [LABELS-1:0] pending;
     reg [LABELS-1:0] pending_enable;
