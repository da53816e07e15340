--- a/rtl/demod.sv
+++ b/rtl/demod.sv
@@ -280,7 +280,7 @@
   always_ff @(posedge gated_clk) begin
     if (state == AMPLITUDE) begin
       gain_drop <= 1'b0;
-    end else if ((drop_count != 5'd0) && (symbol == {3'b001, drop_count})) begin
+    end else if ((drop_count != 5'd0) && (symbol == {3'b001, drop_count} + 8'd1)) begin
       gain_drop <= 1'b1;
     end
   end
