diff -ru a/rtl/decode_lane.sv b/rtl/decode_lane.sv
--- a/rtl/decode_lane.sv
+++ b/rtl/decode_lane.sv
@@ -17,6 +17,7 @@
   input  logic         load_error,
   input  logic         load_abort,
   output logic         idle,
+  output logic         empty,
   output logic         done_valid,
   output logic [8:0]   done_tag,
   output logic         done_failed,
@@ -646,6 +647,10 @@
                   && !(end_now && !load_error)
                   && (slot_state[0] == SLOT_FREE || slot_state[1] == SLOT_FREE || slot_freed);
 
+  // empty: both slots free, so the lane neither loads, decodes, holds a decoded
+  // codeword nor drains one
+  assign empty = slot_state[0] == SLOT_FREE && slot_state[1] == SLOT_FREE;
+
   // done and idle
   always_ff @(posedge clk) begin
     if (core_reset) begin
diff -ru a/rtl/fold_engine.sv b/rtl/fold_engine.sv
--- a/rtl/fold_engine.sv
+++ b/rtl/fold_engine.sv
@@ -90,6 +90,7 @@
 
   // unit connections
   logic [NUM_LANES-1:0]     lane_idle;
+  logic [NUM_LANES-1:0]     lane_empty;
   logic [NUM_LANES-1:0]     load_lane;
   logic                     load_valid;
   logic [255:0]             load_data;
@@ -227,6 +228,7 @@
     .return_last         (return_last),
     .return_ready        (return_ready),
     .lane_idle           (lane_idle),
+    .lane_empty          (lane_empty),
     .load_lane           (load_lane),
     .load_valid          (load_valid),
     .load_data           (load_data),
@@ -343,6 +345,7 @@
       .load_error             (load_error),
       .load_abort             (load_abort),
       .idle                   (lane_idle[lane]),
+      .empty                  (lane_empty[lane]),
       .done_valid             (done_valid[lane]),
       .done_tag               (done_tag[lane*9 +: 9]),
       .done_failed            (done_failed[lane]),
diff -ru a/rtl/return_dispatch.sv b/rtl/return_dispatch.sv
--- a/rtl/return_dispatch.sv
+++ b/rtl/return_dispatch.sv
@@ -15,6 +15,7 @@
   output logic [6:0]           read_address,
   input  logic [255:0]         read_data,
   input  logic [NUM_LANES-1:0] lane_idle,
+  input  logic [NUM_LANES-1:0] lane_empty,
   output logic [NUM_LANES-1:0] load_lane,
   output logic                 load_valid,
   output logic [255:0]         load_data,
@@ -77,6 +78,9 @@
   logic [NUM_LANES-1:0] recent_lane;
   logic [2:0]           settle;
   logic [NUM_LANES-1:0] candidates;
+  logic [NUM_LANES-1:0] lane_ready_seen;
+  logic [NUM_LANES-1:0] preferred;
+  logic [NUM_LANES-1:0] open_lanes;
   logic [NUM_LANES-1:0] chosen;
 
   logic                 running;
@@ -131,7 +135,12 @@
   assign advance = running && available && (step == STEP_LOAD || step == STEP_DROP);
   assign read_count_next = read_count + 8'd1;
 
-  // lowest idle lane, skipping the one loaded last until its idle has settled
+  // An idle lane that is empty, neither draining nor holding a decoded codeword,
+  // goes ahead of the other idle lanes, which are left out of lane_idle_seen while
+  // a lane was idle and empty in the cycle before. The lowest of these is loaded,
+  // skipping the one loaded last until its idle has settled.
+  assign preferred = lane_idle & lane_ready_seen;
+  assign open_lanes = lane_ready_seen != '0 ? preferred : lane_idle;
   assign candidates = lane_idle_seen & ~(settle != 3'd0 ? recent_lane : '0);
   assign chosen = candidates & (~candidates + 1'b1);
 
@@ -177,6 +186,12 @@
     load_data <= read_data;
   end
 
+  // A lane both idle and empty is registered for the next cycle's choice. The
+  // register needs no reset, because the lanes reset their idle and slot states.
+  always_ff @(posedge clk) begin
+    lane_ready_seen <= lane_idle & lane_empty;
+  end
+
   // dispatcher
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -207,7 +222,7 @@
       load_done_valid <= 1'b0;
       return_dropped <= 1'b0;
       return_errored <= 1'b0;
-      lane_idle_seen <= lane_idle;
+      lane_idle_seen <= open_lanes;
       if (settle != 3'd0) begin
         settle <= settle - 3'd1;
       end
diff -ru a/rtl/return_ingress.sv b/rtl/return_ingress.sv
--- a/rtl/return_ingress.sv
+++ b/rtl/return_ingress.sv
@@ -13,6 +13,7 @@
   input  logic                 return_last,
   output logic                 return_ready,
   input  logic [NUM_LANES-1:0] lane_idle,
+  input  logic [NUM_LANES-1:0] lane_empty,
   output logic [NUM_LANES-1:0] load_lane,
   output logic                 load_valid,
   output logic [255:0]         load_data,
@@ -150,6 +151,7 @@
     .read_address        (read_address),
     .read_data           (read_data),
     .lane_idle           (lane_idle),
+    .lane_empty          (lane_empty),
     .load_lane           (load_lane),
     .load_valid          (load_valid),
     .load_data           (load_data),
