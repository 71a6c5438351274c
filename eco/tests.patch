diff -ru a/tests/lane/lane_tb.sv b/tests/lane/lane_tb.sv
--- a/tests/lane/lane_tb.sv
+++ b/tests/lane/lane_tb.sv
@@ -59,6 +59,7 @@
     .load_error             (load_error),
     .load_abort             (load_abort),
     .idle                   (idle),
+    .empty                  (),
     .done_valid             (done_valid),
     .done_tag               (done_tag),
     .done_failed            (done_failed),
