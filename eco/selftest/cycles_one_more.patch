--- a/rtl/unit/vix_job_control.sv
+++ b/rtl/unit/vix_job_control.sv
@@ -168,7 +168,7 @@
     if (!rst_n) begin
       cycles_q <= '0;
     end else if (job_start) begin
-      cycles_q <= '0;
+      cycles_q <= 32'd1;
     end else if ((state_q != IDLE) && (cycles_q != '1)) begin
       cycles_q <= cycles_q + 32'd1;
     end
