diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index 6379d33..ba575f0 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -38,12 +38,15 @@ module apb_regs
   output logic                         snap_rx_a_req,
   input  logic                         snap_rx_a_ack,
   input  logic [31:0]                  snap_rx_a_value,
+  input  logic                         snap_rx_a_error,
   output logic                         snap_rx_b_req,
   input  logic                         snap_rx_b_ack,
   input  logic [31:0]                  snap_rx_b_value,
+  input  logic                         snap_rx_b_error,
   output logic                         snap_core_req,
   input  logic                         snap_core_ack,
-  input  logic [31:0]                  snap_core_value
+  input  logic [31:0]                  snap_core_value,
+  input  logic                         snap_core_error
 );
 
   localparam int NS            = NUM_STREAMS;
@@ -244,6 +247,7 @@ module apb_regs
   logic        issue;
   logic        answered;
   logic [31:0] snap_value;
+  logic        snap_error;
 
   assign pending  = req_q ^ ack_sync;
   assign issue_ok = ~|(pending & ~in_reset_sync);
@@ -256,9 +260,18 @@ module apb_regs
 
   always_comb begin
     case (domain_q)
-      2'd0:    snap_value = snap_rx_a_value;
-      2'd1:    snap_value = snap_rx_b_value;
-      default: snap_value = snap_core_value;
+      2'd0: begin
+        snap_value = snap_rx_a_value;
+        snap_error = snap_rx_a_error;
+      end
+      2'd1: begin
+        snap_value = snap_rx_b_value;
+        snap_error = snap_rx_b_error;
+      end
+      default: begin
+        snap_value = snap_core_value;
+        snap_error = snap_core_error;
+      end
     endcase
   end
 
@@ -330,8 +343,9 @@ module apb_regs
         apb_pready  <= 1'b1;
         apb_pslverr <= 1'b1;
       end else if (answered) begin
-        apb_pready <= 1'b1;
-        apb_prdata <= snap_value;
+        apb_pready  <= 1'b1;
+        apb_pslverr <= snap_error;
+        apb_prdata  <= snap_error ? 32'd0 : snap_value;
       end
     end
   end
diff --git a/rtl/borneo_djr.sv b/rtl/borneo_djr.sv
index 2b24818..d5513a6 100644
--- a/rtl/borneo_djr.sv
+++ b/rtl/borneo_djr.sv
@@ -132,6 +132,9 @@ module borneo_djr
   logic [31:0] snap_rx_a_value;
   logic [31:0] snap_rx_b_value;
   logic [31:0] snap_core_value;
+  logic        snap_rx_a_error;
+  logic        snap_rx_b_error;
+  logic        snap_core_error;
 
   apb_regs #(.NUM_STREAMS(NS)) u_apb_regs (
     .clk             (clk_apb),
@@ -158,12 +161,15 @@ module borneo_djr
     .snap_rx_a_req   (snap_rx_a_req),
     .snap_rx_a_ack   (snap_rx_a_ack),
     .snap_rx_a_value (snap_rx_a_value),
+    .snap_rx_a_error (snap_rx_a_error),
     .snap_rx_b_req   (snap_rx_b_req),
     .snap_rx_b_ack   (snap_rx_b_ack),
     .snap_rx_b_value (snap_rx_b_value),
+    .snap_rx_b_error (snap_rx_b_error),
     .snap_core_req   (snap_core_req),
     .snap_core_ack   (snap_core_ack),
-    .snap_core_value (snap_core_value)
+    .snap_core_value (snap_core_value),
+    .snap_core_error (snap_core_error)
   );
 
   // INGRESS PATH A
@@ -214,7 +220,8 @@ module borneo_djr
     .snap_req   (snap_rx_a_req),
     .snap_index (snap_index),
     .snap_ack   (snap_rx_a_ack),
-    .snap_value (snap_rx_a_value)
+    .snap_value (snap_rx_a_value),
+    .snap_error (snap_rx_a_error)
   );
 
   // INGRESS PATH B
@@ -265,7 +272,8 @@ module borneo_djr
     .snap_req   (snap_rx_b_req),
     .snap_index (snap_index),
     .snap_ack   (snap_rx_b_ack),
-    .snap_value (snap_rx_b_value)
+    .snap_value (snap_rx_b_value),
+    .snap_error (snap_rx_b_error)
   );
 
   // PTP TIME PORT REGISTER
@@ -430,7 +438,8 @@ module borneo_djr
     .snap_req   (snap_core_req),
     .snap_index (snap_index),
     .snap_ack   (snap_core_ack),
-    .snap_value (snap_core_value)
+    .snap_value (snap_core_value),
+    .snap_error (snap_core_error)
   );
 
   // CONCEALMENT
diff --git a/rtl/djr_pkg.sv b/rtl/djr_pkg.sv
index 0c0576c..9ba6691 100644
--- a/rtl/djr_pkg.sv
+++ b/rtl/djr_pkg.sv
@@ -32,6 +32,7 @@ package djr_pkg;
   localparam logic [1:0] SLOT_EMPTY    = 2'd0;
   localparam logic [1:0] SLOT_FILLING  = 2'd1;
   localparam logic [1:0] SLOT_COMPLETE = 2'd2;
+  localparam logic [1:0] SLOT_DUE      = 2'd3;  // complete, and found due
 
   // PLAYOUT RECORDS TO THE READER
   localparam logic [1:0] REL_RELEASE = 2'd0;
diff --git a/rtl/event_counters.sv b/rtl/event_counters.sv
index e3f0637..6ce6341 100644
--- a/rtl/event_counters.sv
+++ b/rtl/event_counters.sv
@@ -8,7 +8,8 @@ module event_counters #(
   input  logic                    snap_req,     // toggle, APB domain
   input  logic [5:0]              snap_index,   // static while a request is pending
   output logic                    snap_ack,     // toggle
-  output logic [31:0]             snap_value
+  output logic [31:0]             snap_value,
+  output logic                    snap_error    // acknowledge without a copy
 );
 
   // COUNTERS
@@ -55,20 +56,25 @@ module event_counters #(
     end
   end
 
-  // In reset the responder keeps answering, with a value of zero, so that the
-  // toggle pair is balanced when the domain leaves reset.
+  // In reset the responder keeps answering, so that the toggle pair is
+  // balanced when the domain leaves reset. Such an acknowledge carries no copy:
+  // the error flag changes with it, and the value is left as it was, because a
+  // copy made just before the reset may still be crossing to the APB side.
   always_ff @(posedge clk) begin
     if (rst) begin
-      req_seen   <= req_sync;
-      copy_q     <= 1'b0;
-      snap_ack   <= req_sync;
-      snap_value <= '0;
+      req_seen <= req_sync;
+      copy_q   <= 1'b0;
+      snap_ack <= req_sync;
+      if (req_sync ^ snap_ack) begin
+        snap_error <= 1'b1;
+      end
     end else begin
       req_seen <= req_sync;
       copy_q   <= req_sync ^ req_seen;
       if (copy_q) begin
         snap_ack   <= ~snap_ack;
         snap_value <= selected;
+        snap_error <= 1'b0;
       end
     end
   end
diff --git a/rtl/merge.sv b/rtl/merge.sv
index 9776cea..f5767ec 100644
--- a/rtl/merge.sv
+++ b/rtl/merge.sv
@@ -58,6 +58,8 @@ module merge
   input  logic [STREAM_W-1:0]                               sched_stream,
   input  logic [SLOT_W-1:0]                                 sched_index,
   input  logic [SEQ_W-1:0]                                  sched_head,
+  input  logic                                              sched_mark,
+  input  logic [NUM_SLOTS-1:0]                              sched_due,
 
   // STATUS AND EVENTS
   output logic                                              busy,
@@ -72,6 +74,7 @@ module merge
   localparam int COUNT_W  = SLOT_W + 1;
   localparam int RELOCK_W = SLOT_W;
   localparam logic [RELOCK_W-1:0] RELOCK_FULL = '1;  // 63 out-of-window headers
+  localparam int TRAIL_W  = 9;                        // copies up to 511 behind the head are late
 
   // STREAM STATE
   logic [NS-1:0][SEQ_W-1:0]    head_q;
@@ -116,6 +119,7 @@ module merge
   logic [STREAM_W-1:0]         judge_stream_q;
   logic [SEQ_W-1:0]            judge_seq_q;
   logic [SEQ_W-1:SLOT_W]       judge_seq_high_less_q;  // upper sequence bits minus one
+  logic [SEQ_W-1:TRAIL_W]      judge_seq_trail_more_q; // bits above the trailing span plus one
   logic [DELAY_W-1:0]          judge_delay_q;
   logic [SEQ_W-1:0]            judge_head_q;           // head of the judged stream
   logic [STREAM_W-1:0]         take_stream;
@@ -147,11 +151,12 @@ module merge
 
   always_ff @(posedge clk) begin
     if (take_a || take_b) begin
-      judge_path_q          <= take_b;
-      judge_stream_q        <= take_stream;
-      judge_seq_q           <= take_seq;
-      judge_seq_high_less_q <= take_seq[SEQ_W-1:SLOT_W] - 1'b1;
-      judge_delay_q         <= take_delay;
+      judge_path_q           <= take_b;
+      judge_stream_q         <= take_stream;
+      judge_seq_q            <= take_seq;
+      judge_seq_high_less_q  <= take_seq[SEQ_W-1:SLOT_W] - 1'b1;
+      judge_seq_trail_more_q <= take_seq[SEQ_W-1:TRAIL_W] + 1'b1;
+      judge_delay_q          <= take_delay;
     end
   end
 
@@ -269,6 +274,7 @@ module merge
   logic             low_ahead;
   logic             in_window;
   logic [SEQ_W-1:0] behind;
+  logic             trailing;
 
   assign high_equal  = (judge_seq_q[SEQ_W-1:SLOT_W] == judge_head_q[SEQ_W-1:SLOT_W]);
   assign high_borrow = (judge_seq_high_less_q == judge_head_q[SEQ_W-1:SLOT_W]);
@@ -276,6 +282,17 @@ module merge
   assign in_window   = low_ahead ? high_equal : high_borrow;
   assign behind      = judge_head_q - judge_seq_q;
 
+  // Trailing means head - seq is 1 to 511. It is tested like the window, from
+  // registered upper bits, because a subtract here would not settle in the
+  // judging cycle.
+  logic trail_below;
+  logic trail_above;
+
+  assign trail_below = (judge_seq_q[TRAIL_W-1:0] < judge_head_q[TRAIL_W-1:0]);
+  assign trail_above = (judge_seq_q[TRAIL_W-1:0] > judge_head_q[TRAIL_W-1:0]);
+  assign trailing    = (trail_below & (judge_seq_q[SEQ_W-1:TRAIL_W] == judge_head_q[SEQ_W-1:TRAIL_W]))
+                     | (trail_above & (judge_seq_trail_more_q == judge_head_q[SEQ_W-1:TRAIL_W]));
+
   // COPY END
   logic [1:0]          abort_now;               // aborted, or its stream flushing
   logic [1:0][NS-1:0]  flight_stream_dec;
@@ -344,7 +361,7 @@ module merge
   assign hit_clear      = end_clear_now & end_hits_judge;
   assign judge_empty    = hit_clear | (~hit_keep & (judge_state_q == SLOT_EMPTY));
   assign judge_filling  = ~hit_keep & ~hit_clear & (judge_state_q == SLOT_FILLING);
-  assign judge_complete = hit_keep | (~hit_clear & (judge_state_q == SLOT_COMPLETE));
+  assign judge_complete = hit_keep | (~hit_clear & judge_state_q[1]);
 
   // OTHER COPY AND STREAM OCCUPANCY
   // A copy whose end is taken in this cycle no longer counts as in flight.
@@ -373,11 +390,18 @@ module merge
   assign holds_none         = judged_slots_empty & ~(|flight_in_judged);
 
   // DECISION
+  // A header up to 511 behind the head is a late copy from the lagging path,
+  // and never counts towards a relock, because a relock on it would release
+  // its sequence numbers again. Headers further behind or ahead of the window
+  // count, so that a sender restart still relocks.
   logic judge_locked_active;
   logic relock_ready;
   logic take_lock;
-  logic take_relock;
+  logic relock_outside;
+  logic late_copy;
   logic first_in_window;
+  (* keep *) logic judge_first_any;
+  (* keep *) logic head_reload_any;
   logic second_copy;
   logic judge_write;
   logic drop_duplicate;
@@ -387,15 +411,23 @@ module merge
   assign judge_locked_active = judge_q & judged_active & judged_locked;
   assign relock_ready        = judged_relock_full & holds_none;
   assign take_lock           = judge_q & judged_active & ~judged_locked;
-  assign take_relock         = judge_locked_active & ~in_window & relock_ready;
+  assign relock_outside      = judge_locked_active & ~in_window & relock_ready;
+  assign late_copy           = judge_locked_active & trailing;
   assign first_in_window     = judge_locked_active & in_window & judge_empty;
   assign second_copy         = judge_locked_active & in_window & judge_filling & other_live;
-  assign judge_first         = take_lock | take_relock | first_in_window;
+
+  // A late copy vetoes a relock after the rest of the decision, from
+  // registers only, because the decision itself settles late in the cycle.
+  // The decision is kept as nets of its own, which the ECO on the released
+  // layout reuses. A trailing header is never inside the window.
+  assign judge_first_any     = take_lock | relock_outside | first_in_window;
+  assign head_reload_any     = take_lock | relock_outside;
+  assign judge_first         = judge_first_any & ~late_copy;
+  assign head_reload         = head_reload_any & ~late_copy;
   assign judge_write         = judge_first | second_copy;
   assign drop_duplicate      = judge_locked_active & in_window & judge_complete;
-  assign drop_outside        = judge_locked_active & ~in_window & ~relock_ready;
+  assign drop_outside        = judge_locked_active & ~in_window & (trailing | ~relock_ready);
   assign drop_inactive       = judge_q & ~judged_active;
-  assign head_reload         = take_lock | take_relock;
 
   // DUE TIME OF A FIRST COPY
   // The due time lands in the slot one cycle after the judging cycle. Only
@@ -452,23 +484,27 @@ module merge
     logic keep_here;
     logic clear_here;
     logic sched_here;
+    logic mark_here;
 
     assign judged_here = judge_q & judge_stream_dec[k];
     assign fill_here   = judge_first & judge_stream_dec[k];
     assign keep_here   = end_keep_now & end_stream_dec[k];
     assign clear_here  = end_clear_now & end_stream_dec[k];
     assign sched_here  = sched_clear & sched_stream_dec[k];
+    assign mark_here   = sched_mark & sched_stream_dec[k];
 
     for (genvar j = 0; j < NUM_SLOTS; j++) begin : g_slot
       logic fill;
       logic keep;
       logic clear;
       logic load_due;
+      logic mark;
 
       assign fill     = fill_here & judge_slot_dec[j];
       assign keep     = keep_here & end_slot_dec[j];
       assign clear    = (clear_here & end_slot_dec[j]) | (sched_here & sched_slot_dec[j]);
       assign load_due = due_stream_dec[k] & due_slot_dec[j];
+      assign mark     = mark_here & sched_due[j];
 
       always_ff @(posedge clk) begin
         if (rst) begin
@@ -479,6 +515,8 @@ module merge
           state_q[k][j] <= SLOT_COMPLETE;
         end else if (clear) begin
           state_q[k][j] <= SLOT_EMPTY;
+        end else if (mark) begin
+          state_q[k][j] <= SLOT_DUE;
         end
       end
 
@@ -562,7 +600,7 @@ module merge
         end else if (judged_here && judged_active) begin
           if (!drop_outside) begin
             relock_q[k] <= '0;
-          end else if (relock_q[k] != RELOCK_FULL) begin
+          end else if (!trailing && relock_q[k] != RELOCK_FULL) begin
             relock_q[k] <= relock_q[k] + 1'b1;
           end
         end
diff --git a/rtl/packet_control.sv b/rtl/packet_control.sv
index 5921c2b..57ae629 100644
--- a/rtl/packet_control.sv
+++ b/rtl/packet_control.sv
@@ -74,6 +74,8 @@ module packet_control
   logic [STREAM_W-1:0]                      sched_stream;
   logic [SLOT_W-1:0]                        sched_index;
   logic [SEQ_W-1:0]                         sched_head;
+  logic                                     sched_mark;
+  logic [NUM_SLOTS-1:0]                     sched_due;
   logic                                     merge_busy;
   logic                                     scheduler_busy;
   logic [NS-1:0]                            released;
@@ -129,6 +131,8 @@ module packet_control
     .sched_stream    (sched_stream),
     .sched_index     (sched_index),
     .sched_head      (sched_head),
+    .sched_mark      (sched_mark),
+    .sched_due       (sched_due),
     .busy            (merge_busy),
     .kept_event      (kept),
     .duplicate_event (duplicate),
@@ -163,6 +167,8 @@ module packet_control
     .sched_stream    (sched_stream),
     .sched_index     (sched_index),
     .sched_head      (sched_head),
+    .sched_mark      (sched_mark),
+    .sched_due       (sched_due),
     .rel_valid       (rel_valid),
     .rel_ready       (rel_ready),
     .rel_kind        (rel_kind),
diff --git a/rtl/playout_scheduler.sv b/rtl/playout_scheduler.sv
index db955ee..6042851 100644
--- a/rtl/playout_scheduler.sv
+++ b/rtl/playout_scheduler.sv
@@ -33,6 +33,8 @@ module playout_scheduler
   output logic [STREAM_W-1:0]                               sched_stream,
   output logic [SLOT_W-1:0]                                 sched_index,
   output logic [SEQ_W-1:0]                                  sched_head,
+  output logic                                              sched_mark,
+  output logic [NUM_SLOTS-1:0]                              sched_due,
 
   // RELEASE RECORDS
   output logic                                              rel_valid,
@@ -165,10 +167,12 @@ module playout_scheduler
     end
   end
 
-  // A slot is due while bit 11 of (now - due) is 0. The subtract is split in
-  // two 6-bit halves, so that the borrow chain is half as long. The time is
-  // registered here first because it comes from the always-on branch and fans
-  // out to 64 compares; a due bit one cycle late is harmless.
+  // A complete slot is due while bit 11 of (now - due) is 0. The subtract is
+  // split in two 6-bit halves, so that the borrow chain is half as long. The
+  // time is registered here first because it comes from the always-on branch
+  // and fans out to 64 compares; a due bit one cycle late is harmless.
+  // Every search marks the due slots in the slot table, and a marked slot stays
+  // due until it is released, however long the output stalls.
   localparam int HALF_W = DUE_W / 2;
 
   logic [DUE_W-1:0] now_q;
@@ -185,10 +189,13 @@ module playout_scheduler
     assign high_age    = now_q[DUE_W-1:HALF_W] - row_due[j][DUE_W-1:HALF_W];
     assign low_borrow  = (now_q[HALF_W-1:0] < row_due[j][HALF_W-1:0]);
     assign age_sign    = high_age[HALF_W-1] ^ (low_borrow & (high_age[HALF_W-2:0] == '0));
-    assign due_bit[j]  = (row_state[j] == SLOT_COMPLETE) & ~age_sign;
+    assign due_bit[j]  = row_state[j][1] & (row_state[j][0] | ~age_sign);
     assign head_dec[j] = (visit_head[SLOT_W-1:0] == SLOT_W'(j));
   end
 
+  assign sched_mark = (phase_q == VISIT_SEARCH) & ~visit_flush_q;
+  assign sched_due  = due_bit;
+
   always_comb begin
     head_state = '0;
     for (int j = 0; j < NUM_SLOTS; j++) begin
@@ -256,16 +263,17 @@ module playout_scheduler
   logic [QCOUNT_W-1:0] queue_count_q;
 
   // The head of a stream whose header is judged in this cycle is never moved.
-  // The act cycle then waits, as it does for a full queue or a head slot
-  // written in the previous cycle, and acts in the next free cycle.
+  // The act cycle then waits, as it does for a head slot written in the
+  // previous cycle, and acts in the next free cycle. With the queue full the
+  // visit ends instead, so that searches go on marking due slots.
   assign queue_full = (queue_count_q == QCOUNT_W'(QUEUE_DEPTH));
-  assign act_wait   = (phase_q == VISIT_ACT) & ~visit_stale_q & (act_touched_q | visit_judged | queue_full);
+  assign act_wait   = (phase_q == VISIT_ACT) & ~visit_stale_q & (act_touched_q | visit_judged);
   assign act_go     = (phase_q == VISIT_ACT) & ~visit_stale_q & ~act_touched_q & ~visit_judged & ~queue_full;
-  assign release_go = act_go & ~visit_flush_q & visit_active & (act_state_q == SLOT_COMPLETE)
+  assign release_go = act_go & ~visit_flush_q & visit_active & act_state_q[1]
                     & (any_due_q | pool_low);
   assign loss_go    = act_go & ~visit_flush_q & visit_active & (act_state_q == SLOT_EMPTY) & any_due_q;
   assign walk_go    = act_go & visit_flush_q & visit_flushing;
-  assign discard_go = walk_go & (act_state_q == SLOT_COMPLETE);
+  assign discard_go = walk_go & act_state_q[1];
   assign push       = release_go | loss_go | discard_go;
 
   always_comb begin
