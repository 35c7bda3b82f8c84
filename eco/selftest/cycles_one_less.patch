--- a/rtl/unit/vix_job_control.sv
+++ b/rtl/unit/vix_job_control.sv
@@ -169,7 +169,7 @@
       cycles_q <= '0;
     end else if (job_start) begin
       cycles_q <= '0;
-    end else if ((state_q != IDLE) && (cycles_q != '1)) begin
+    end else if ((state_q != IDLE) && (state_q != SUM) && (cycles_q != '1)) begin
       cycles_q <= cycles_q + 32'd1;
     end
   end
