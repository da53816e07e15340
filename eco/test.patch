diff --git a/tests/unit/apb_regs_tb.sv b/tests/unit/apb_regs_tb.sv
--- a/tests/unit/apb_regs_tb.sv
+++ b/tests/unit/apb_regs_tb.sv
@@ -7,7 +7,7 @@ module apb_regs_tb;
   // Minimum reset lengths at the pins; plusargs can shorten them to find the margin
   int core_reset_cycles = 24;                    // clk periods
   int apb_reset_cycles = 8;                      // pclk periods
-  localparam logic [30:0] CONFIG_RESET = {3'd6, 3'd3, 8'd44, 16'h0800, 1'b0};
+  localparam logic [35:0] CONFIG_RESET = {5'd0, 3'd6, 3'd3, 8'd44, 16'h0800, 1'b0};
 
   localparam logic [11:0] ID = 12'h000;
   localparam logic [11:0] CONTROL = 12'h004;
@@ -85,6 +85,7 @@ module apb_regs_tb;
   logic [7:0]  cfg_attempt_limit;
   logic [2:0]  cfg_kp_select;
   logic [2:0]  cfg_ki_select;
+  logic [4:0]  cfg_drop_count;
 
   apb_regs #(
     .SEARCH_LANES (SEARCH_LANES)
@@ -110,6 +111,7 @@ module apb_regs_tb;
     .cfg_attempt_limit (cfg_attempt_limit),
     .cfg_kp_select     (cfg_kp_select),
     .cfg_ki_select     (cfg_ki_select),
+    .cfg_drop_count    (cfg_drop_count),
     .event_message     (event_pulse[0]),
     .event_overrun     (event_pulse[1]),
     .event_abandoned   (event_pulse[2]),
@@ -121,8 +123,8 @@ module apb_regs_tb;
     .count_slots       (counters[5])
   );
 
-  logic [30:0] cfg_bus;
-  assign cfg_bus = {cfg_ki_select, cfg_kp_select, cfg_attempt_limit, cfg_threshold, cfg_enable};
+  logic [35:0] cfg_bus;
+  assign cfg_bus = {cfg_drop_count, cfg_ki_select, cfg_kp_select, cfg_attempt_limit, cfg_threshold, cfg_enable};
 
   // ERROR COUNTING
   int errors = 0;
@@ -142,11 +144,12 @@ module apb_regs_tb;
   logic [7:0]  model_attempt_limit;
   logic [2:0]  model_kp;
   logic [2:0]  model_ki;
+  logic [4:0]  model_drop_count;
   logic [2:0]  model_irq_enable;
-  bit          config_history [logic [30:0]];     // every configuration the registers held
+  bit          config_history [logic [35:0]];     // every configuration the registers held
 
-  function automatic logic [30:0] model_config();
-    return {model_ki, model_kp, model_attempt_limit, model_threshold, model_enable};
+  function automatic logic [35:0] model_config();
+    return {model_drop_count, model_ki, model_kp, model_attempt_limit, model_threshold, model_enable};
   endfunction
 
   function automatic void model_reset();
@@ -155,6 +158,7 @@ module apb_regs_tb;
     model_attempt_limit = 8'd44;
     model_kp = 3'd3;
     model_ki = 3'd6;
+    model_drop_count = 5'd0;
     model_irq_enable = 3'd0;
     config_history[model_config()] = 1'b1;
   endfunction
@@ -165,7 +169,7 @@ module apb_regs_tb;
       CONTROL: return {31'd0, model_enable};
       THRESHOLD: return {16'd0, model_threshold};
       ATTEMPT_LIMIT: return {24'd0, model_attempt_limit};
-      LOOP: return {25'd0, model_ki, 1'b0, model_kp};
+      LOOP: return {19'd0, model_drop_count, 1'b0, model_ki, 1'b0, model_kp};
       IRQ_ENABLE: return {29'd0, model_irq_enable};
       default: return 32'd0;
     endcase
@@ -188,6 +192,7 @@ module apb_regs_tb;
       LOOP: begin
         model_kp = data[2:0];
         model_ki = data[6:4];
+        model_drop_count = data[12:8];
       end
       IRQ_ENABLE: model_irq_enable = data[2:0];
       default: ;
@@ -285,7 +290,7 @@ module apb_regs_tb;
   // The core's configuration changes only in a cfg_valid cycle, or by a core
   // reset, and is always a whole value that the registers once held.
   int cfg_valid_count = 0;
-  logic [30:0] cfg_previous;
+  logic [35:0] cfg_previous;
   logic rst_n_previous = 1'b0;
 
   // Monitors start with the first reset of their domain
@@ -513,8 +518,32 @@ module apb_regs_tb;
     expect_register(IRQ_STATUS, 32'd0);
   endtask
 
+  // Gain-drop count of LOOP, read back and taken by the core only at the
+  // next strobe. Its reset value is checked at power-up.
+  task automatic test_drop_count();
+    logic [35:0] core_before;
+    int count_before;
+    logic [4:0] counts [5] = '{5'd31, 5'd1, 5'd16, 5'd0, 5'd21};
+
+    foreach (counts[i]) begin
+      write_register(LOOP, {19'($urandom()), counts[i], 8'($urandom())});
+      expect_register(LOOP, model_read(LOOP));
+      core_before = cfg_bus;
+      count_before = cfg_valid_count;
+      wait_clk($urandom_range(50, 200));
+      check(cfg_valid_count == count_before && cfg_bus === core_before, "gain-drop count reached the core without a strobe");
+      expect_snapshot_at_strobe();
+      check(cfg_drop_count === counts[i], $sformatf("core gain-drop count %0d, written %0d", cfg_drop_count, counts[i]));
+    end
+    write_register(LOOP, 32'hFFFF_FFFF);
+    expect_register(LOOP, 32'h0000_1F77);
+    write_register(LOOP, 32'h0000_0063);
+    expect_snapshot_at_strobe();
+    check(cfg_drop_count === 5'd0, "gain-drop count not cleared by a write of 0");
+  endtask
+
   task automatic test_snapshot_at_strobe();
-    logic [30:0] core_before;
+    logic [35:0] core_before;
     int count_before;
     logic [5:0][31:0] first_counters;
     logic [31:0] data;
@@ -626,7 +655,7 @@ module apb_regs_tb;
   endtask
 
   task automatic test_toggle_parity();
-    logic [30:0] core_before;
+    logic [35:0] core_before;
     int count_before;
     string name;
 
@@ -847,6 +876,7 @@ module apb_regs_tb;
     test_power_up();
     test_register_access();
     test_snapshot_at_strobe();
+    test_drop_count();
     test_interrupts();
     test_toggle_parity();
     test_first_cycle();
diff --git a/tests/unit/demod_tb.sv b/tests/unit/demod_tb.sv
--- a/tests/unit/demod_tb.sv
+++ b/tests/unit/demod_tb.sv
@@ -17,6 +17,7 @@ module demod_tb;
   logic [15:0] freq = '0;
   logic [2:0]  kp_select = 3'd3;
   logic [2:0]  ki_select = 3'd6;
+  logic [4:0]  drop_count = '0;
   logic        done;
   logic        req_valid;
   logic        req_ready = 1'b1;
@@ -50,6 +51,7 @@ module demod_tb;
     .freq          (freq),
     .kp_select     (kp_select),
     .ki_select     (ki_select),
+    .drop_count    (drop_count),
     .req_valid     (req_valid),
     .req_ready     (req_ready),
     .req_write     (req_write),
@@ -203,7 +205,7 @@ module demod_tb;
     string command;
     int    file;
     int    status;
-    int    values [8];
+    int    values [9];
     int    results [4];
     int    cases;
 
@@ -236,8 +238,8 @@ module demod_tb;
         failed++;
         break;
       end
-      status = $fscanf(file, "%d %d %d %d %d %d %d %d", values[0], values[1], values[2], values[3],
-                       values[4], values[5], values[6], values[7]);
+      status = $fscanf(file, "%d %d %d %d %d %d %d %d %d", values[0], values[1], values[2], values[3],
+                       values[4], values[5], values[6], values[7], values[8]);
       offset     = 8'(values[0]);
       freq       = 16'(values[1]);
       kp_select  = 3'(values[2]);
@@ -245,6 +247,7 @@ module demod_tb;
       stream     = 3'(values[4]);
       half       = values[5][0];
       llr_select = values[6][0];
+      drop_count = 5'(values[8]);
       status = $fscanf(file, "%s", command);
       for (int word = 0; word < 128; word++) begin
         status = $fscanf(file, "%h", slot_words[word]);
diff --git a/tests/unit/gen_demod.py b/tests/unit/gen_demod.py
--- a/tests/unit/gen_demod.py
+++ b/tests/unit/gen_demod.py
@@ -56,7 +56,7 @@ def main():
         words = burst_words(rng, offset, amplitude, frequency, noise)
         freq = code.radians_to_frequency(frequency + error)
         abort_at = 30 + 37 * index if index % 4 == 1 else 0
-        cases.append((words, offset, freq, kp, ki, index % 8, index % 2, (index >> 1) % 2, abort_at))
+        cases.append((words, offset, freq, kp, ki, index % 8, index % 2, (index >> 1) % 2, abort_at, 0))
 
     # Full-scale random samples, including -128
     for index in range(3):
@@ -65,16 +65,42 @@ def main():
         offset = int(rng.integers(0, 145))
         freq = int(rng.integers(0, 1 << 16))
         cases.append((words, offset, freq, int(rng.integers(0, 8)), int(rng.integers(0, 8)), 7 - index, 1, 0,
-                      200 if index == 0 else 0))
+                      200 if index == 0 else 0, 0))
     words = [0x8080808080808080] * 128
-    cases.append((words, 12, 0x8000, 3, 6, 4, 0, 1, 0))
+    cases.append((words, 12, 0x8000, 3, 6, 4, 0, 1, 0, 0))
+
+    # Gain drop after a count of data symbols; the cases above keep count 0.
+    # offset, amplitude, frequency, search error, noise, kp, ki, count
+    drop_plans = [
+        (0, 40.0, 0.10, 0.02, 3.0, 3, 6, 1),
+        (17, 55.0, -0.25, -0.03, 4.0, 3, 6, 13),
+        (144, 45.0, 0.2, 0.04, 3.0, 3, 6, 31),
+        (90, 50.0, 0.0, 0.06, 4.0, 0, 0, 1),
+        (38, 140.0, 0.05, 0.01, 4.0, 7, 7, 31),
+        (66, 35.0, -1.0, 0.01, 3.0, 2, 5, 13),
+        (129, 60.0, 0.5, -0.05, 10.0, 1, 4, 2),
+        (3, 20.0, -0.4, 0.03, 5.0, 3, 6, 30),
+        (101, 80.0, 0.8, -0.02, 6.0, 4, 6, 16),
+        (45, 25.0, 0.15, 0.05, 4.0, 3, 6, 7),
+    ]
+    for index, (offset, amplitude, frequency, error, noise, kp, ki, count) in enumerate(drop_plans):
+        words = burst_words(rng, offset, amplitude, frequency, noise)
+        freq = code.radians_to_frequency(frequency + error)
+        abort_at = 60 + 41 * index if index % 3 == 2 else 0
+        cases.append((words, offset, freq, kp, ki, index % 8, index % 2, (index >> 1) % 2, abort_at, count))
+    for index in range(2):
+        words = [int(w) for w in rng.integers(0, 1 << 63, 128, dtype=np.int64)]
+        offset = int(rng.integers(0, 145))
+        freq = int(rng.integers(0, 1 << 16))
+        cases.append((words, offset, freq, int(rng.integers(0, 8)), int(rng.integers(0, 8)), index, 0, 1, 0,
+                      int(rng.integers(1, 32))))
 
     os.makedirs(OUTPUT, exist_ok=True)
     lines = ["# Generated by tests/unit/gen_demod.py from model/demod.py; do not edit."]
-    for words, offset, freq, kp, ki, stream, half, llr_select, abort_at in cases:
-        result = demod.demodulate(words, offset, freq, kp, ki)
-        lines.append("case %d %d %d %d %d %d %d %d" % (offset, freq & 0xFFFF, kp, ki, stream, half,
-                                                       llr_select, abort_at))
+    for words, offset, freq, kp, ki, stream, half, llr_select, abort_at, count in cases:
+        result = demod.demodulate(words, offset, freq, kp, ki, count)
+        lines.append("case %d %d %d %d %d %d %d %d %d" % (offset, freq & 0xFFFF, kp, ki, stream, half,
+                                                          llr_select, abort_at, count))
         lines.append("words")
         for row in range(0, 128, 8):
             lines.append(" ".join("%016x" % word for word in words[row:row + 8]))
