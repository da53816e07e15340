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
diff --git a/rtl/carrier_loop.sv b/rtl/carrier_loop.sv
--- a/rtl/carrier_loop.sv
+++ b/rtl/carrier_loop.sv
@@ -15,6 +15,7 @@ module carrier_loop (
   input  logic [2:0]  exponent,
   input  logic [2:0]  kp_select,
   input  logic [2:0]  ki_select,
+  input  logic        gain_drop,
 
   output logic [17:0] y_i,
   output logic [17:0] y_q,
@@ -158,6 +159,15 @@ module carrier_loop (
     end
   end
 
+  // GAIN DROP
+  // Both terms lie within 14 bits, so two more places of arithmetic shift on
+  // the 16-bit terms equal a shift amount two larger.
+  logic [15:0] proportional_applied;
+  logic [15:0] integral_applied;
+
+  assign proportional_applied = gain_drop ? {{2{proportional[15]}}, proportional[15:2]} : proportional;
+  assign integral_applied     = gain_drop ? {{2{integral[15]}}, integral[15:2]} : integral;
+
   // PHASE AND INTEGRATOR
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -167,8 +177,8 @@ module carrier_loop (
       phi        <= initial_phase;
       integrator <= 16'd0;
     end else if (update) begin
-      phi        <= phi_ahead + proportional;
-      integrator <= integrator + integral;
+      phi        <= phi_ahead + proportional_applied;
+      integrator <= integrator + integral_applied;
     end else if (issue && !track) begin
       phi        <= phi + step;
     end
@@ -176,7 +186,7 @@ module carrier_loop (
 
   always_ff @(posedge clk) begin
     if (update) begin
-      correction <= {integrator[15], integrator} + {proportional[15], proportional};
+      correction <= {integrator[15], integrator} + {proportional_applied[15], proportional_applied};
     end
   end
 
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
@@ -271,6 +272,19 @@ module demod (
     end
   end
 
+  // GAIN DROP
+  // Set while the symbol counter holds 32 + drop_count, one cycle or more
+  // before that symbol's update, so the drop takes effect from that symbol on.
+  logic gain_drop;
+
+  always_ff @(posedge gated_clk) begin
+    if (state == AMPLITUDE) begin
+      gain_drop <= 1'b0;
+    end else if ((drop_count != 5'd0) && (symbol == {3'b001, drop_count})) begin
+      gain_drop <= 1'b1;
+    end
+  end
+
   // CARRIER LOOP
   logic        known;
   logic [1:0]  known_dibit;
@@ -298,6 +312,7 @@ module demod (
     .exponent      (amplitude_exponent),
     .kp_select     (kp_select),
     .ki_select     (ki_select),
+    .gain_drop     (gain_drop),
     .y_i           (y_i),
     .y_q           (y_q),
     .correction    (correction)
