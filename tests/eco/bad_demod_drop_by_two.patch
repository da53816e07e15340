--- a/rtl/carrier_loop.sv
+++ b/rtl/carrier_loop.sv
@@ -165,8 +165,8 @@
   logic [15:0] proportional_applied;
   logic [15:0] integral_applied;
 
-  assign proportional_applied = gain_drop ? {{2{proportional[15]}}, proportional[15:2]} : proportional;
-  assign integral_applied     = gain_drop ? {{2{integral[15]}}, integral[15:2]} : integral;
+  assign proportional_applied = gain_drop ? {proportional[15], proportional[15:1]} : proportional;
+  assign integral_applied     = gain_drop ? {integral[15], integral[15:1]} : integral;
 
   // PHASE AND INTEGRATOR
   always_ff @(posedge clk or negedge rst_n) begin
