--- a/rtl/spmm_fetch.sv
+++ b/rtl/spmm_fetch.sv
@@ -27,6 +27,7 @@
   output logic [BODY_BITS-1:0]   push_body,
 
   output logic                   scanning,
+  output logic                   borrow_ready,
   output logic [7:0]             groups_made,
   output logic                   scan_done
 );
@@ -81,6 +82,10 @@
   logic [9:0]             row_start;
   logic [2:0]             row_end;
 
+  logic                   head_empty;
+  logic                   empty_window_q;
+  logic                   borrow_ready_q;
+
   logic                   build_idle;
   logic [7:0]             made_q;
   logic [7:0]             groups_made_q;
@@ -241,6 +246,31 @@
     end
   end
 
+  // Count the windows without a nonempty row, a finished scan as two
+  // The count reads the head registers only, because the head load and the
+  // window advance close the selection loop.
+  assign head_empty = head_mask_q == '0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      empty_window_q <= 1'b1;
+      borrow_ready_q <= 1'b1;
+    end else if (job_start) begin
+      empty_window_q <= 1'b0;
+      borrow_ready_q <= 1'b0;
+    end else if (finished_q) begin
+      empty_window_q <= 1'b1;
+      borrow_ready_q <= 1'b1;
+    end else if (head_valid_q) begin
+      empty_window_q <= head_empty;
+      borrow_ready_q <= head_empty && empty_window_q;
+    end
+  end
+
+  // Take the finished scan's credit away in the job start's own cycle, as
+  // the register clears only at the next edge
+  assign borrow_ready = borrow_ready_q && !job_start;
+
   // Count the queue slots not yet claimed by a group
   // The three events of the cycle all arrive late, so the candidate counts
   // are formed from the register alone and selected last.
--- a/rtl/spmm_lane.sv
+++ b/rtl/spmm_lane.sv
@@ -95,6 +95,7 @@
   logic                         push;
   logic [BODY_BITS-1:0]         push_body;
   logic                         scanning;
+  logic                         borrow_ready;
   logic [BODY_BITS-1:0]         queue_head;
   logic [BODY_BITS-1:0]         queue_tail;
   logic [2:0]                   queue_count;
@@ -229,6 +230,7 @@
     .push             (push),
     .push_body        (push_body),
     .scanning         (scanning),
+    .borrow_ready     (borrow_ready),
     .groups_made      (groups_made),
     .scan_done        (scan_done)
   );
@@ -257,6 +259,7 @@
     .staging_valid  (staging_valid),
     .staging_take   (take_queue),
     .borrowed_take  (take_borrowed),
+    .borrow_ready   (borrow_ready),
     .tail_take      (tail_take),
     .borrowed_load  (borrowed_load),
     .borrowed_valid (borrowed_valid),
--- a/rtl/spmm_lend_port.sv
+++ b/rtl/spmm_lend_port.sv
@@ -15,6 +15,7 @@
   input  logic                  staging_valid,
   input  logic                  staging_take,
   input  logic                  borrowed_take,
+  input  logic                  borrow_ready,
   output logic                  tail_take,
   output logic                  borrowed_load,
   output logic                  borrowed_valid,
@@ -104,6 +105,7 @@
     .outstanding    (outstanding_q),
     .job_active     (job_active),
     .lend_en        (lend_en),
+    .borrow_ready   (borrow_ready),
     .grant          (grant_ok),
     .request        (request_ok)
   );
--- a/rtl/spmm_lend_rule.sv
+++ b/rtl/spmm_lend_rule.sv
@@ -8,19 +8,22 @@
   input  logic       outstanding,
   input  logic       job_active,
   input  logic       lend_en,
+  input  logic       borrow_ready,
   output logic       grant,
   output logic       request
 );
 
-  // Grant while a group stays queued after the staging register's take
-  assign grant = queue_count > {2'b00, staging_take};
+  // Grant while two groups stay queued after the staging register's take
+  assign grant = queue_count > 3'd1 + {2'b00, staging_take};
 
-  // Ask while nothing is staged or waiting to be staged
+  // Ask while nothing is staged or waiting to be staged, once the fetch unit
+  // has found no nonempty row in two windows
   assign request = !staging_valid
                 && queue_count == 3'd0
                 && !borrowed_valid
                 && !outstanding
                 && job_active
-                && lend_en;
+                && lend_en
+                && borrow_ready;
 
 endmodule
