--- a/rtl/asmrx.sv
+++ b/rtl/asmrx.sv
@@ -479,7 +479,7 @@
     .freq          (demod_freq),
     .kp_select     (cfg_kp_select),
     .ki_select     (cfg_ki_select),
-    .drop_count    (cfg_drop_count),
+    .drop_count    (5'd0),
     .done          (demod_done),
     .est_amplitude (demod_est_amplitude),
     .est_phase     (demod_est_phase),
