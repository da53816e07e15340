diff --git a/tb/asmrx_tb.sv b/tb/asmrx_tb.sv
--- a/tb/asmrx_tb.sv
+++ b/tb/asmrx_tb.sv
@@ -1655,9 +1655,9 @@ module asmrx_tb;
     apb_write(ATTEMPT_LIMIT, 32'hFFFF_FF5A);
     apb_expect(ATTEMPT_LIMIT, 32'h0000_005A, "ATTEMPT_LIMIT keeps bits 7:0");
     apb_write(LOOP, 32'hFFFF_FFFF);
-    apb_expect(LOOP, 32'h0000_0077, "LOOP keeps both gain selects, reserved field reads 0");
+    apb_expect(LOOP, 32'h0000_1F77, "LOOP keeps both gain selects and the gain-drop count");
     apb_write(LOOP, 32'h0000_1F25);
-    apb_expect(LOOP, 32'h0000_0025, "LOOP ignores the data-symbol field");
+    apb_expect(LOOP, 32'h0000_1F25, "LOOP takes the gain-drop count");
     apb_write(IRQ_ENABLE, 32'hFFFF_FFFF);
     apb_expect(IRQ_ENABLE, 32'h0000_0007, "IRQ_ENABLE keeps bits 2:0");
     apb_write(IRQ_ENABLE, 32'h0000_0002);
@@ -1690,11 +1690,27 @@ module asmrx_tb;
     apb_expect(CONTROL, 32'd0, "CONTROL unchanged by unmapped writes");
     apb_expect(THRESHOLD, 32'h0000_EDCB, "THRESHOLD unchanged by unmapped writes");
     apb_expect(ATTEMPT_LIMIT, 32'h0000_005A, "ATTEMPT_LIMIT unchanged by unmapped writes");
-    apb_expect(LOOP, 32'h0000_0025, "LOOP unchanged by unmapped writes");
+    apb_expect(LOOP, 32'h0000_1F25, "LOOP unchanged by unmapped writes");
     apb_expect(IRQ_ENABLE, 32'h0000_0002, "IRQ_ENABLE unchanged by unmapped writes");
     check(irq === 1'b0, "irq low with no event", "irq high");
   endtask
 
+  // GAIN DROP
+  // The patched model gives the reset case with a gain-drop count of 13 the
+  // messages, attempts and busy cycles of the case without one, so that the
+  // case's figures hold for both. The integral select keeps its reset value
+  // of 6, so that the select after the drop is even.
+  task automatic test_gain_drop();
+    void'(load_case("reset"));
+    case_loop[12:8] = 5'd13;
+    apb_write(LOOP, case_loop);
+    apb_expect(LOOP, 32'h0000_0D63, "gain_drop: LOOP holds the count of 13 and the reset gain selects");
+    configure(case_threshold, case_attempt_limit);
+    clear_messages();
+    run_case_slots(0, case_slots - 1);
+    finish_case("gain_drop", 1'b1);
+  endtask
+
   // MAIN
   initial begin
     if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
@@ -1715,6 +1731,7 @@ module asmrx_tb;
     case (test_name)
       "registers": begin
         test_registers();
+        test_gain_drop();
       end
       "workload": begin
         test_workload();
