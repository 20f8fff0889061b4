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
--- a/rtl/spmm_group_queue.sv
+++ b/rtl/spmm_group_queue.sv
@@ -16,6 +16,8 @@
   output logic [BODY_BITS-1:0] tail,
 
   output logic [2:0]           count,
+  output logic                 two_queued,
+  output logic                 three_queued,
   output logic                 any
 );
 
@@ -23,6 +25,8 @@
   logic [1:0]           head_slot_q;
   logic [2:0]           count_q;
   logic                 any_q;
+  logic                 two_queued_q;
+  logic                 three_queued_q;
   logic [1:0]           tail_slot;
   logic [1:0]           write_slot;
   logic [2:0]           count_pushed;
@@ -62,14 +66,20 @@
       head_slot_q <= 2'd0;
       count_q <= 3'd0;
       any_q <= 1'b0;
+      two_queued_q <= 1'b0;
+      three_queued_q <= 1'b0;
     end else begin
       head_slot_q <= head_slot_q + 2'(pop);
       count_q <= count_next;
       any_q <= count_next != 3'd0;
+      two_queued_q <= count_next > 3'd1;
+      three_queued_q <= count_next > 3'd2;
     end
   end
 
   assign count = count_q;
   assign any = any_q;
+  assign two_queued = two_queued_q;
+  assign three_queued = three_queued_q;
 
 endmodule
--- a/rtl/spmm_lane.sv
+++ b/rtl/spmm_lane.sv
@@ -95,9 +95,12 @@
   logic                         push;
   logic [BODY_BITS-1:0]         push_body;
   logic                         scanning;
+  logic                         borrow_ready;
   logic [BODY_BITS-1:0]         queue_head;
   logic [BODY_BITS-1:0]         queue_tail;
   logic [2:0]                   queue_count;
+  logic                         two_queued;
+  logic                         three_queued;
   logic                         queue_any;
   logic                         take_queue;
   logic                         take_borrowed;
@@ -229,6 +232,7 @@
     .push             (push),
     .push_body        (push_body),
     .scanning         (scanning),
+    .borrow_ready     (borrow_ready),
     .groups_made      (groups_made),
     .scan_done        (scan_done)
   );
@@ -243,6 +247,8 @@
     .take      (tail_take),
     .tail      (queue_tail),
     .count     (queue_count),
+    .two_queued   (two_queued),
+    .three_queued (three_queued),
     .any       (queue_any)
   );
 
@@ -253,10 +259,13 @@
     .lend_en        (lend_en_q),
     .job_active     (job_active_q),
     .queue_count    (queue_count),
+    .two_queued     (two_queued),
+    .three_queued   (three_queued),
     .queue_tail     (queue_tail),
     .staging_valid  (staging_valid),
     .staging_take   (take_queue),
     .borrowed_take  (take_borrowed),
+    .borrow_ready   (borrow_ready),
     .tail_take      (tail_take),
     .borrowed_load  (borrowed_load),
     .borrowed_valid (borrowed_valid),
@@ -392,6 +401,7 @@
       queue_underflow: assert (queue_count >= 3'(take_queue) + 3'(tail_take));
       borrowed_overwritten: assert (!(borrowed_load && borrowed_valid && !take_borrowed));
       grant_without_group: assert (!tail_take || queue_count > 3'(take_queue));
+      queued_flags: assert (two_queued == (queue_count > 3'd1) && three_queued == (queue_count > 3'd2));
       column_read_meets_load: assert (!(aop_write && reads_pending));
       fetch_read_meets_load: assert (!((ptr_write || entry_write) && scanning));
       partial_on_stopped_clock: assert (!(part_valid && !gate_enable_q));
--- a/rtl/spmm_lend_port.sv
+++ b/rtl/spmm_lend_port.sv
@@ -11,10 +11,13 @@
 
   // Lane state
   input  logic [2:0]            queue_count,
+  input  logic                  two_queued,
+  input  logic                  three_queued,
   input  logic [BODY_BITS-1:0]  queue_tail,
   input  logic                  staging_valid,
   input  logic                  staging_take,
   input  logic                  borrowed_take,
+  input  logic                  borrow_ready,
   output logic                  tail_take,
   output logic                  borrowed_load,
   output logic                  borrowed_valid,
@@ -98,12 +101,15 @@
   // Decide grants and requests
   spmm_lend_rule u_lend_rule (
     .queue_count    (queue_count),
+    .two_queued     (two_queued),
+    .three_queued   (three_queued),
     .staging_take   (staging_take),
     .staging_valid  (staging_valid),
     .borrowed_valid (borrowed_valid_q),
     .outstanding    (outstanding_q),
     .job_active     (job_active),
     .lend_en        (lend_en),
+    .borrow_ready   (borrow_ready),
     .grant          (grant_ok),
     .request        (request_ok)
   );
--- a/rtl/spmm_lend_rule.sv
+++ b/rtl/spmm_lend_rule.sv
@@ -2,25 +2,32 @@
 
 module spmm_lend_rule (
   input  logic [2:0] queue_count,
+  input  logic       two_queued,
+  input  logic       three_queued,
   input  logic       staging_take,
   input  logic       staging_valid,
   input  logic       borrowed_valid,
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
+  // The queue registers its own compares of the count, because the grant
+  // selects every lend response register and the compare missed setup there.
+  assign grant = staging_take ? three_queued : two_queued;
 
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
