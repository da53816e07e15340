--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -326,7 +326,7 @@
 
   always_ff @(posedge gated_clk) begin
     if (cfg_copy) begin
-      cfg_holding <= {drop_count, ki_select, kp_select, attempt_limit, threshold, control_enable};
+      cfg_holding <= {5'd0, ki_select, kp_select, attempt_limit, threshold, control_enable};
     end
   end
 
