--- a/rtl/demod.sv
+++ b/rtl/demod.sv
@@ -310,8 +310,8 @@
       integral_select     <= {1'b0, ki_select};
       gain_drop           <= 1'b0;
     end else if (drop_now) begin
-      proportional_select <= proportional_select + 4'd2;
-      integral_select     <= integral_select + 4'd2;
+      proportional_select <= proportional_select + 4'd1;
+      integral_select     <= integral_select + 4'd1;
       gain_drop           <= 1'b1;
     end
   end
