diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -24,6 +24,7 @@ module apb_regs #(
   output logic [7:0]  cfg_attempt_limit,
   output logic [2:0]  cfg_kp_select,
   output logic [2:0]  cfg_ki_select,
+  output logic [4:0]  cfg_drop_count,
   input  logic        event_message,
   input  logic        event_overrun,
   input  logic        event_abandoned,
@@ -62,12 +63,12 @@ module apb_regs #(
 
   logic         cfg_request;
   logic         cfg_acknowledge;
-  logic [30:0]  cfg_holding;
+  logic [35:0]  cfg_holding;
   logic         status_request;
   logic         status_acknowledge;
   logic [191:0] status_holding;
   logic [2:0]   event_toggle;
-  logic [30:0]  cfg_snapshot;
+  logic [35:0]  cfg_snapshot;
   logic         core_running;
 
   assign apb_pready = 1'b1;
@@ -98,6 +99,7 @@ module apb_regs #(
   assign cfg_attempt_limit = cfg_snapshot[24:17];
   assign cfg_kp_select = cfg_snapshot[27:25];
   assign cfg_ki_select = cfg_snapshot[30:28];
+  assign cfg_drop_count = cfg_snapshot[35:31];
 
   // CORE RESET AND TOGGLE RECEPTION
   // Toggle order: config request, status request, message sent, overrun,
@@ -184,6 +186,7 @@ module apb_regs #(
   logic [7:0]       attempt_limit;
   logic [2:0]       kp_select;
   logic [2:0]       ki_select;
+  logic [4:0]       drop_count;
   logic [2:0]       irq_status;
   logic [2:0]       irq_enable;
   logic [5:0][31:0] statistics;
@@ -214,7 +217,7 @@ module apb_regs #(
         write_decode[SELECT_ATTEMPT_LIMIT] = 1'b1;
       end
       ADDRESS_LOOP: begin
-        read_data = {25'd0, ki_select, 1'b0, kp_select};
+        read_data = {19'd0, drop_count, 1'b0, ki_select, 1'b0, kp_select};
         write_decode[SELECT_LOOP] = 1'b1;
       end
       ADDRESS_IRQ_STATUS: begin
@@ -294,6 +297,7 @@ module apb_regs #(
       attempt_limit <= 8'd44;
       kp_select <= 3'd3;
       ki_select <= 3'd6;
+      drop_count <= 5'd0;
     end else begin
       if (write_strobe[SELECT_CONTROL]) begin
         control_enable <= apb_pwdata[0];
@@ -307,6 +311,7 @@ module apb_regs #(
       if (write_strobe[SELECT_LOOP]) begin
         kp_select <= apb_pwdata[2:0];
         ki_select <= apb_pwdata[6:4];
+        drop_count <= apb_pwdata[12:8];
       end
     end
   end
@@ -321,7 +326,7 @@ module apb_regs #(
 
   always_ff @(posedge gated_clk) begin
     if (cfg_copy) begin
-      cfg_holding <= {ki_select, kp_select, attempt_limit, threshold, control_enable};
+      cfg_holding <= {drop_count, ki_select, kp_select, attempt_limit, threshold, control_enable};
     end
   end
 
diff --git a/rtl/apb_regs_core.sv b/rtl/apb_regs_core.sv
--- a/rtl/apb_regs_core.sv
+++ b/rtl/apb_regs_core.sv
@@ -8,20 +8,20 @@ module apb_regs_core (
   input  logic [2:0]   event_pulse,          // abandoned, overrun, message sent
   input  logic [191:0] counters,
   output logic         cfg_valid,
-  output logic [30:0]  cfg_snapshot,
+  output logic [35:0]  cfg_snapshot,
 
   output logic         core_running,         // core out of reset, crossed to pclk
   output logic         cfg_request,
   input  logic         cfg_acknowledge,
-  input  logic [30:0]  cfg_holding,
+  input  logic [35:0]  cfg_holding,
   output logic         status_request,
   input  logic         status_acknowledge,
   output logic [191:0] status_holding,
   output logic [2:0]   event_toggle
 );
 
-  // ki 6, kp 3, attempt limit 44, threshold 0x0800, disabled
-  localparam logic [30:0] CONFIG_RESET = {3'd6, 3'd3, 8'd44, 16'h0800, 1'b0};
+  // no gain drop, ki 6, kp 3, attempt limit 44, threshold 0x0800, disabled
+  localparam logic [35:0] CONFIG_RESET = {5'd0, 3'd6, 3'd3, 8'd44, 16'h0800, 1'b0};
 
   // APB RESET AND ACKNOWLEDGE RECEPTION
   logic       apb_reset_released;
diff --git a/rtl/asmrx.sv b/rtl/asmrx.sv
--- a/rtl/asmrx.sv
+++ b/rtl/asmrx.sv
@@ -215,6 +215,7 @@ module asmrx #(
   logic [7:0]  cfg_attempt_limit;
   logic [2:0]  cfg_kp_select;
   logic [2:0]  cfg_ki_select;
+  logic [4:0]  cfg_drop_count;
   logic        message_sent;
   logic        abandoned;
   logic [31:0] stat_messages;
@@ -247,6 +248,7 @@ module asmrx #(
     .cfg_attempt_limit (cfg_attempt_limit),
     .cfg_kp_select     (cfg_kp_select),
     .cfg_ki_select     (cfg_ki_select),
+    .cfg_drop_count    (cfg_drop_count),
     .event_message     (message_sent),
     .event_overrun     (|overrun),
     .event_abandoned   (abandoned),
@@ -477,6 +479,7 @@ module asmrx #(
     .freq          (demod_freq),
     .kp_select     (cfg_kp_select),
     .ki_select     (cfg_ki_select),
+    .drop_count    (cfg_drop_count),
     .done          (demod_done),
     .est_amplitude (demod_est_amplitude),
     .est_phase     (demod_est_phase),
diff --git a/rtl/demod.sv b/rtl/demod.sv
--- a/rtl/demod.sv
+++ b/rtl/demod.sv
@@ -14,6 +14,7 @@ module demod (
   input  logic [15:0] freq,
   input  logic [2:0]  kp_select,
   input  logic [2:0]  ki_select,
+  input  logic [4:0]  drop_count,
 
   output logic        req_valid,
   input  logic        req_ready,
@@ -295,11 +296,23 @@ module demod (
   // nothing in the loop.
   logic [3:0] proportional_select;
   logic [3:0] integral_select;
+  logic       gain_drop;
+  logic       drop_now;
+
+  // Both selects grow by two once, in the first cycle in which the symbol
+  // counter holds 32 + drop_count. That symbol's update is then the first
+  // with the lower gains, also after stalled cycles.
+  assign drop_now = (drop_count != 5'd0) && (symbol == {3'b001, drop_count}) && !gain_drop;
 
   always_ff @(posedge gated_clk) begin
     if (start) begin
       proportional_select <= {1'b0, kp_select};
       integral_select     <= {1'b0, ki_select};
+      gain_drop           <= 1'b0;
+    end else if (drop_now) begin
+      proportional_select <= proportional_select + 4'd2;
+      integral_select     <= integral_select + 4'd2;
+      gain_drop           <= 1'b1;
     end
   end
 
