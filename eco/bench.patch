diff --git a/tb/asmrx_tb.sv b/tb/asmrx_tb.sv
--- a/tb/asmrx_tb.sv
+++ b/tb/asmrx_tb.sv
@@ -1343,9 +1343,9 @@ module asmrx_tb;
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
@@ -1378,7 +1378,7 @@ module asmrx_tb;
     apb_expect(CONTROL, 32'd0, "CONTROL unchanged by unmapped writes");
     apb_expect(THRESHOLD, 32'h0000_EDCB, "THRESHOLD unchanged by unmapped writes");
     apb_expect(ATTEMPT_LIMIT, 32'h0000_005A, "ATTEMPT_LIMIT unchanged by unmapped writes");
-    apb_expect(LOOP, 32'h0000_0025, "LOOP unchanged by unmapped writes");
+    apb_expect(LOOP, 32'h0000_1F25, "LOOP unchanged by unmapped writes");
     apb_expect(IRQ_ENABLE, 32'h0000_0002, "IRQ_ENABLE unchanged by unmapped writes");
     check(irq === 1'b0, "irq low with no event", "irq high");
   endtask
