--- a/rtl/egress.sv
+++ b/rtl/egress.sv
@@ -26,9 +26,10 @@
   output logic         status_taken,
 
   input  logic [3:0]   config_ratio,
+  input  logic [7:0]   config_spacing,
   input  logic         config_reply_valid,
   input  logic [15:0]  config_reply_id,
-  input  logic [19:0]  config_reply_fields,
+  input  logic [27:0]  config_reply_fields,
   output logic         config_reply_taken,
 
   input  logic         host_unit_ready,
@@ -86,6 +87,37 @@
   assign beat_issue = fold_issue || host_issue || status_issue;
   assign issue_last = status_issue || beat == final_beat;
 
+  // fold spacing
+  // The open flag is a register, so the unit choice sees one flop. It is
+  // computed from the field of the cycle before the choice, and a new field is
+  // always followed by its reply, which takes the next boundary.
+  logic        fold_first_read;
+  logic [11:0] fold_elapsed;
+  logic        spacing_reached;
+  logic        spacing_open;
+  logic        fold_ready;
+
+  assign fold_first_read = fold_issue && beat == 7'd0;
+  assign fold_ready = head_ready && spacing_open;
+
+  // next count at least 16 S - 1, compared on the count itself so that the
+  // read of a first beat, late in the cycle, only clears the result
+  assign spacing_reached = fold_elapsed >= {config_spacing - 8'd1, 4'he};
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      fold_elapsed <= 12'hfff;
+      spacing_open <= 1'b1;
+    end else begin
+      if (fold_first_read) begin
+        fold_elapsed <= 12'd1;
+      end else if (fold_elapsed != 12'hfff) begin
+        fold_elapsed <= fold_elapsed + 12'd1;
+      end
+      spacing_open <= config_spacing == 8'd0 || (spacing_reached && !fold_first_read);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (core_reset) begin
       credit_return <= 1'b0;
@@ -119,7 +151,7 @@
           end else if (config_reply_valid) begin
             unit <= UNIT_STATUS;
             reply_wordline <= 1'b0;
-          end else if (head_ready && (folds_since_host < config_ratio || !host_unit_ready)) begin
+          end else if (fold_ready && (folds_since_host < config_ratio || !host_unit_ready)) begin
             unit <= UNIT_FOLD;
             final_beat <= 7'd127;
             await_status <= head_wordline_last;
@@ -232,7 +264,7 @@
       end else begin
         reply_type <= REPLY_CONFIG;
         reply_id <= config_reply_id;
-        reply_fields <= {44'd0, config_reply_fields};
+        reply_fields <= {36'd0, config_reply_fields};
       end
     end
   end
--- a/rtl/fold_engine.sv
+++ b/rtl/fold_engine.sv
@@ -153,9 +153,10 @@
   logic [2:0]               config_threshold_first;
   logic [2:0]               config_threshold_later;
   logic [3:0]               config_ratio;
+  logic [7:0]               config_spacing;
   logic                     config_reply_valid;
   logic [15:0]              config_reply_id;
-  logic [19:0]              config_reply_fields;
+  logic [27:0]              config_reply_fields;
   logic                     config_reply_taken;
 
   logic                     host_unit_ready;
@@ -262,6 +263,7 @@
     .config_threshold_first (config_threshold_first),
     .config_threshold_later (config_threshold_later),
     .config_ratio           (config_ratio),
+    .config_spacing         (config_spacing),
     .config_reply_valid     (config_reply_valid),
     .config_reply_id        (config_reply_id),
     .config_reply_fields    (config_reply_fields),
@@ -393,6 +395,7 @@
     .status_failed       (status_failed),
     .status_taken        (status_taken),
     .config_ratio        (config_ratio),
+    .config_spacing      (config_spacing),
     .config_reply_valid  (config_reply_valid),
     .config_reply_id     (config_reply_id),
     .config_reply_fields (config_reply_fields),
--- a/rtl/host_ingress.sv
+++ b/rtl/host_ingress.sv
@@ -18,9 +18,10 @@
   output logic [2:0]   config_threshold_first,
   output logic [2:0]   config_threshold_later,
   output logic [3:0]   config_ratio,
+  output logic [7:0]   config_spacing,
   output logic         config_reply_valid,
   output logic [15:0]  config_reply_id,
-  output logic [19:0]  config_reply_fields,
+  output logic [27:0]  config_reply_fields,
   input  logic         config_reply_taken,
   output logic         host_unit_ready,
   output logic [6:0]   host_unit_beats,
@@ -151,6 +152,7 @@
     .config_threshold_first (config_threshold_first),
     .config_threshold_later (config_threshold_later),
     .config_ratio           (config_ratio),
+    .config_spacing         (config_spacing),
     .config_reply_valid     (config_reply_valid),
     .config_reply_id        (config_reply_id),
     .config_reply_fields    (config_reply_fields),
--- a/rtl/host_parser.sv
+++ b/rtl/host_parser.sv
@@ -21,9 +21,10 @@
   output logic [2:0]   config_threshold_first,
   output logic [2:0]   config_threshold_later,
   output logic [3:0]   config_ratio,
+  output logic [7:0]   config_spacing,
   output logic         config_reply_valid,
   output logic [15:0]  config_reply_id,
-  output logic [19:0]  config_reply_fields,
+  output logic [27:0]  config_reply_fields,
   input  logic         config_reply_taken,
   output logic         host_unit_ready,
   output logic [6:0]   host_unit_beats,
@@ -97,7 +98,7 @@
   assign job_pages = data;
 
   // no configuration is applied while a reply waits, so the reply reads the registers
-  assign config_reply_fields = {config_ratio, 3'd0, config_pages_per_wordline, 1'b0,
+  assign config_reply_fields = {config_spacing, config_ratio, 3'd0, config_pages_per_wordline, 1'b0,
                                 config_threshold_later, 1'b0, config_threshold_first,
                                 config_iteration_limit};
 
@@ -256,6 +257,7 @@
       config_threshold_later <= 3'd3;
       config_pages_per_wordline <= 1'b0;
       config_ratio <= 4'd4;
+      config_spacing <= 8'd0;
       config_reply_valid <= 1'b0;
       config_reply_id <= 16'd0;
       host_unit_ready <= 1'b0;
@@ -302,6 +304,7 @@
                 config_threshold_later <= data[10:8];
                 config_pages_per_wordline <= data[12];
                 config_ratio <= data[19:16];
+                config_spacing <= data[27:20];
                 config_reply_valid <= 1'b1;
                 config_reply_id <= packet_id;
                 head <= head + 8'd1;
