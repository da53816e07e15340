// Engine bench: the top with stand-in units, checked against the engine model.
`timescale 1ns/1ps

module engine_tb;
  import engine_units_pkg::*;

  localparam real CLK_PERIOD  = 8.333;
  localparam real PCLK_PERIOD = 20.0;

  localparam logic [11:0] CONTROL        = 12'h004;
  localparam logic [11:0] ATTEMPT_LIMIT  = 12'h00C;
  localparam logic [11:0] STAT_MESSAGES  = 12'h020;
  localparam logic [11:0] STAT_ATTEMPTS  = 12'h024;
  localparam logic [11:0] STAT_ABANDONED = 12'h028;
  localparam logic [11:0] STAT_OVERRUNS  = 12'h02C;
  localparam logic [11:0] STAT_BUSY      = 12'h030;
  localparam logic [11:0] STAT_SLOTS     = 12'h034;

  // CLOCKS
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // DESIGN
  logic         rst_n         = 1'b0;
  logic         presetn       = 1'b0;
  logic [255:0] s_axis_tdata  = '0;
  logic [7:0]   s_axis_tvalid = '0;
  logic [7:0]   s_axis_tready;
  logic         slot_strobe   = 1'b0;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b1;
  logic [11:0]  apb_paddr     = '0;
  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [31:0]  apb_pwdata    = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [7:0]   scan_out;

  asmrx dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .slot_strobe   (slot_strobe),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // CHECKS
  int passed = 0;
  int failed = 0;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen === expected) begin
      passed++;
    end else begin
      failed++;
      $display("MISS %s: seen %08h, expected %08h", what, seen, expected);
    end
  endtask

  // APB
  // Inputs change 1 ns after the edge, because a simulator may clock a
  // gated register after the testbench's updates at the edge itself.
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1;
    apb_paddr   = address;
    apb_pwdata  = data;
    apb_pwrite  = 1'b1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge pclk);
    #1;
    apb_paddr   = address;
    apb_pwrite  = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge pclk);
    data = apb_prdata;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // SAMPLE STREAMS
  // Beat b of a slot carries {stream, slot tag, b, b}. A beat at the pins in
  // the cycle of slot_strobe is beat 0 of the new slot.
  bit          stress;
  bit          sweep;
  int          beat_limit [8];
  int          beat_count [8];
  int          valid_percent = 100;
  logic [4:0]  tag = 5'd0;
  bit          strobe_request = 0;

  always @(posedge clk) begin
    #1;
    slot_strobe = strobe_request;
    if (strobe_request) begin
      strobe_request = 0;
      tag = tag + 5'd1;
      foreach (beat_count[s]) beat_count[s] = 0;
    end
    for (int s = 0; s < 8; s++) begin
      bit send;
      send = (beat_count[s] < beat_limit[s]) && ($urandom_range(99) < valid_percent);
      s_axis_tvalid[s] = send;
      s_axis_tdata[32*s +: 32] = {3'(s), tag, 8'(beat_count[s]), 16'(beat_count[s] & 255)};
      if (send) beat_count[s]++;
    end
  end

  task automatic strobe();
    strobe_request = 1;
    @(posedge clk);
    @(posedge clk);
  endtask

  task automatic fill(input int beats, input int short_stream, input int short_beats);
    foreach (beat_limit[s]) beat_limit[s] = (s == short_stream) ? short_beats : beats;
  endtask

  // MESSAGES
  logic [31:0] received [$];
  int          beat_in_message = 0;
  logic [31:0] held_data;
  bit          held = 0;
  int          ready_percent = 100;

  always @(posedge clk) begin
    if (m_axis_tvalid & m_axis_tready) begin
      received.push_back(m_axis_tdata);
      if (m_axis_tlast != (beat_in_message == 4)) begin
        failed++;
        $display("MISS tlast on beat %0d of a message", beat_in_message);
      end
      beat_in_message = (beat_in_message == 4) ? 0 : beat_in_message + 1;
    end
    if (held && (!m_axis_tvalid || m_axis_tdata !== held_data)) begin
      failed++;
      $display("MISS m_axis changed while stalled");
    end
    held      = m_axis_tvalid & ~m_axis_tready;
    held_data = m_axis_tdata;
    #1;
    m_axis_tready = ($urandom_range(99) < ready_percent);
  end

  // A message must name a passing candidate and carry its words.
  task automatic check_message(input int index);
    logic [31:0] header;
    logic [143:0] bits;
    int stream;
    int offset;
    header = received[5 * index];
    stream = int'(header[18:16]);
    offset = int'(header[15:8]);
    bits = info_bits(stream, offset);
    if (!passing(stream, offset) || header[23:19] != 5'd0 || header[7:0] != 8'(3 * offset + stream)
        || received[5 * index + 1] != bits[143:112] || received[5 * index + 2] != bits[111:80]
        || received[5 * index + 3] != bits[79:48] || received[5 * index + 4] != bits[47:16]) begin
      failed++;
      $display("MISS message %0d: header %08h", index, header);
    end else begin
      passed++;
    end
  endtask

  // RUNS
  logic [31:0] expected [$];
  logic [31:0] file_words [0:4095];
  logic [31:0] value;
  int          limit;
  int          seed;
  int          slots;
  string       case_file;

  initial begin
    if (!$value$plusargs("limit=%d", limit)) limit = 44;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    stress = $test$plusargs("stress");
    sweep  = $test$plusargs("sweep");
    void'($urandom(seed));
    fill(0, 0, 0);

    repeat (20) @(posedge clk);
    #1;
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (10) @(posedge clk);
    apb_write(ATTEMPT_LIMIT, limit);
    apb_write(CONTROL, 32'd1);

    if (sweep) begin
      // A strobe in each cycle of stream 3's first cancellation, which
      // rewrites words 0 to 3: the next slot must read back intact, and a
      // cut cancellation abandons no attempt.
      for (int k = 0; k < CANCEL_CYCLES + 4; k++) begin
        fill(256, 0, 256);
        repeat (300) @(posedge clk);
        fill(0, 0, 0);
        strobe();
        wait (dut.cancel_start && dut.unit_stream == 3'd3);
        repeat (k) @(posedge clk);
        #1;
        fill(256, 0, 256);
        strobe();
        repeat (300) @(posedge clk);
        fill(0, 0, 0);
        strobe();
        wait (dut.search_done && dut.unit_stream == 3'd4);
      end
      strobe();
      repeat (200) @(posedge clk);
      apb_read(STAT_ABANDONED, value);
      check("STAT_ABANDONED after the sweep", value, 0);
    end else if (!stress) begin
      // Two slots, each processed with no stream writes and no back-pressure.
      case_file = $sformatf("tests/cases/unit_engine/limit_%0d.hex", limit);
      $readmemh(case_file, file_words);
      for (int i = 0; i < 3 + file_words[2]; i++) expected.push_back(file_words[i]);

      strobe();
      fill(256, 4, 100);
      repeat (300) @(posedge clk);
      fill(0, 0, 0);
      strobe();
      repeat (int'(expected[1]) + 200) @(posedge clk);
      fill(256, 6, 0);
      repeat (300) @(posedge clk);
      fill(0, 0, 0);
      strobe();
      repeat (int'(expected[1]) + 200) @(posedge clk);
      strobe();
      repeat (200) @(posedge clk);

      apb_read(STAT_ATTEMPTS, value);
      check("STAT_ATTEMPTS", value, expected[0]);
      apb_read(STAT_BUSY, value);
      check("STAT_BUSY", value, expected[1]);
      apb_read(STAT_MESSAGES, value);
      check("STAT_MESSAGES", value, expected[2] / 5);
      apb_read(STAT_SLOTS, value);
      check("STAT_SLOTS", value, 32'd3);
      check("message beats", received.size(), expected[2]);
      for (int i = 0; i < received.size() && i < int'(expected[2]); i++) begin
        check($sformatf("beat %0d", i), received[i], expected[3 + i]);
      end
    end else begin
      // Random strobes cut searches, decodes and cancellations; streams keep
      // sending, some past the end of their slot, and the sink stalls.
      valid_percent = 80;
      ready_percent = 60;
      if (!$value$plusargs("slots=%d", slots)) slots = 24;
      for (int n = 0; n < slots; n++) begin
        fill($urandom_range(0, 299), $urandom_range(7), $urandom_range(0, 256));
        strobe();
        repeat ($urandom_range(300, 6000)) @(posedge clk);
      end
      fill(0, 0, 0);
      strobe();
      repeat (3000) @(posedge clk);
      ready_percent = 100;
      repeat (200) @(posedge clk);
      strobe();
      repeat (200) @(posedge clk);

      apb_read(STAT_MESSAGES, value);
      check("STAT_MESSAGES against the beats seen", value, received.size() / 5);
      check("whole messages", received.size() % 5, 0);
      for (int i = 0; i < received.size() / 5; i++) check_message(i);
      apb_read(STAT_ABANDONED, value);
      $display("STAT_ABANDONED %0d", value);
      apb_read(STAT_OVERRUNS, value);
      $display("STAT_OVERRUNS %0d", value);
      apb_read(STAT_ATTEMPTS, value);
      $display("STAT_ATTEMPTS %0d", value);
    end

    check("stand-in unit checks", errors, 0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "engine bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
