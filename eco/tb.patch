diff -ru a/tb/fvt_tb.sv b/tb/fvt_tb.sv
--- a/tb/fvt_tb.sv
+++ b/tb/fvt_tb.sv
@@ -2943,7 +2943,7 @@
     reg_write_error(A_COUNT + 12'd48, 32'd0);
     reg_read_error(12'h024);
     reg_read_error(12'h0FC);
-    reg_read_error(12'h138);
+    reg_read_error(12'h140);
     reg_read_error(12'hFFC);
     reg_write_error(12'h800, 32'd1);
     reg_read_error(A_REINSPECT + 12'd1);
