// Smoke test of the assembled top: resets, identity, one slot of samples and its status.
`timescale 1ns/1ps

module top_smoke_tb;

  localparam real CLK_PERIOD  = 8.333;
  localparam real PCLK_PERIOD = 20.0;

  localparam logic [11:0] ID             = 12'h000;
  localparam logic [11:0] CONTROL        = 12'h004;
  localparam logic [11:0] THRESHOLD      = 12'h008;
  localparam logic [11:0] ATTEMPT_LIMIT  = 12'h00C;
  localparam logic [11:0] LOOP           = 12'h010;
  localparam logic [11:0] STAT_ATTEMPTS  = 12'h024;
  localparam logic [11:0] STAT_MESSAGES  = 12'h020;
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

  // The top keeps its own lane count, because the cases' busy cycles are
  // generated for that count and differ for any other.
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
    apb_paddr   <= address;
    apb_pwdata  <= data;
    apb_pwrite  <= 1'b1;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    #1;
    apb_penable <= 1'b1;
    @(posedge pclk);
    #1;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge pclk);
    #1;
    apb_paddr   <= address;
    apb_pwrite  <= 1'b0;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    #1;
    apb_penable <= 1'b1;
    @(posedge pclk);
    #1;
    data = apb_prdata;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // SAMPLES
  // A counting pattern stands in for samples unless a case is named; a case
  // gives the first slot's beats, the register settings, its messages and
  // its attempts and busy cycles.
  logic [31:0] beats [16*8*256];        // up to 16 slots of a case
  logic [31:0] figures [64];
  logic [31:0] expected [$];
  logic [31:0] message_file [4096];
  string       case_name;
  bit          use_case;

  initial begin
    for (int i = 0; i < 8 * 256; i++) begin
      beats[i] = {16'(2 * i + 1), 16'(2 * i)};
    end
    use_case = $value$plusargs("case=%s", case_name) && (case_name != "none");
    if (use_case) begin
      $readmemh({"tests/cases/", case_name, ".beats.hex"}, beats);
      $readmemh({"tests/cases/", case_name, ".figures.hex"}, figures);
      $readmemh({"tests/cases/", case_name, ".messages.hex"}, message_file);
      for (int i = 0; i < 5 * int'(figures[10]); i++) expected.push_back(message_file[i]);
    end
  end

  task automatic strobe();
    @(posedge clk);
    #1;
    slot_strobe <= 1'b1;
    @(posedge clk);
    #1;
    slot_strobe <= 1'b0;
  endtask

  // Every stream sends one beat a cycle; stream 7 sends one beat too many
  // when extra is set.
  task automatic send_slot(input bit extra);
    for (int b = 0; b < 257; b++) begin
      @(posedge clk);
      #1;
      for (int s = 0; s < 8; s++) begin
        s_axis_tvalid[s]          <= (b < 256) | (extra & (s == 7));
        s_axis_tdata[32*s +: 32]  <= beats[256*s + (b % 256)];
      end
    end
    @(posedge clk);
    #1;
    s_axis_tvalid <= '0;
  endtask

  // MESSAGES
  logic [31:0] received [$];

  always @(posedge clk) begin
    if (m_axis_tvalid & m_axis_tready) begin
      received.push_back(m_axis_tdata);
      $display("message beat %08h%s", m_axis_tdata, m_axis_tlast ? " last" : "");
    end
  end

  // SEQUENCE
  logic [31:0] value;
  int          wait_cycles;

  initial begin
    if (!$value$plusargs("wait=%d", wait_cycles)) begin
      wait_cycles = 2000;
    end

    repeat (20) @(posedge clk);
    check("tready low in reset", {24'd0, s_axis_tready}, 32'd0);
    check("tvalid low in reset", {31'd0, m_axis_tvalid}, 32'd0);
    #1;
    rst_n   <= 1'b1;
    presetn <= 1'b1;
    @(posedge clk);
    #1;
    check("tready one edge after reset", {24'd0, s_axis_tready}, 32'd0);
    @(posedge clk);
    #1;
    check("tready two edges after reset", {24'd0, s_axis_tready}, 32'd0);
    @(posedge clk);
    #1;
    check("tready three edges after reset", {24'd0, s_axis_tready}, 32'hff);
    repeat (10) @(posedge clk);

    apb_read(ID, value);
    check("ID", value, {16'h4153, 8'h01, 8'(dut.SEARCH_LANES)});

    if (!use_case) begin
      // one slot with an overrun on stream 7
      apb_write(CONTROL, 32'd1);
      strobe();
      send_slot(1'b1);
      strobe();
      repeat (wait_cycles) @(posedge clk);
      strobe();
      repeat (100) @(posedge clk);
      apb_read(STAT_SLOTS, value);
      check("STAT_SLOTS", value, 32'd2);
      apb_read(STAT_OVERRUNS, value);
      check("STAT_OVERRUNS", value, 32'd1);
    end else begin
      // the case's first slot, ended by the first strobe
      apb_write(CONTROL, figures[1]);
      if ($value$plusargs("threshold=%h", value)) begin
        figures[2] = value;
      end
      apb_write(THRESHOLD, figures[2]);
      apb_write(ATTEMPT_LIMIT, figures[3]);
      apb_write(LOOP, figures[4]);
      send_slot(1'b0);
      strobe();
      repeat (int'(figures[12]) + 500) @(posedge clk);
      strobe();
      repeat (100) @(posedge clk);
      apb_read(STAT_ATTEMPTS, value);
      check("STAT_ATTEMPTS", value, figures[11]);
      apb_read(STAT_BUSY, value);
      check("STAT_BUSY", value, figures[12]);
      check("message beats", received.size(), expected.size());
      for (int i = 0; i < received.size() && i < expected.size(); i++) begin
        // The case's amplitude comes from a floating-point receiver.
        if (i % 5 == 0) begin
          check($sformatf("header %0d", i / 5), {received[i][31:8], 8'd0}, {expected[i][31:8], 8'd0});
        end else begin
          check($sformatf("beat %0d", i), received[i], expected[i]);
        end
      end
    end

    apb_read(STAT_BUSY, value);
    $display("STAT_BUSY %0d", value);
    apb_read(STAT_MESSAGES, value);
    $display("STAT_MESSAGES %0d", value);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "smoke test failed");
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
