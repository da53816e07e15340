--- a/rtl/demod.sv
+++ b/rtl/demod.sv
@@ -302,7 +302,7 @@
   // Both selects grow by two once, in the first cycle in which the symbol
   // counter holds 32 + drop_count. That symbol's update is then the first
   // with the lower gains, also after stalled cycles.
-  assign drop_now = (drop_count != 5'd0) && (symbol == {3'b001, drop_count}) && !gain_drop;
+  assign drop_now = (drop_count != 5'd0) && (symbol == {3'b001, drop_count} + 8'd1) && !gain_drop;
 
   always_ff @(posedge gated_clk) begin
     if (start) begin
