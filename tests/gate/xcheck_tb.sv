`timescale 1ns/1ps

module xcheck_tb;

  // CLOCKS
  localparam real CLK_PERIOD_NS  = 8.333;
  localparam real PCLK_PERIOD_NS = 20.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;

  // RESETS AT THEIR MINIMUM LENGTH
  localparam int CORE_RESET_CYCLES = 24;
  localparam int APB_RESET_CYCLES  = 8;

  // Each reset pin may be asserted later than time 0 (plusargs
  // core_reset_delay_ns and apb_reset_delay_ns), so that either domain can
  // leave reset while the other still holds unknown state.
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  int   core_reset_delay_ns = 0;
  int   apb_reset_delay_ns = 0;

  // DESIGN PORTS
  logic [255:0] s_axis_tdata = '0;
  logic [7:0]   s_axis_tvalid = '0;
  logic [7:0]   s_axis_tready;
  logic         slot_strobe = 1'b0;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b1;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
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

  // CONTROL OUTPUTS
  localparam int CONTROLS = 21;

  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS];
  bit                  apb_side [CONTROLS];           // output of the pclk domain
  int                  unknown_count [CONTROLS];
  int                  unknown_in_reset [CONTROLS];
  logic                watching = 1'b0;
  logic                core_in_reset = 1'b0;
  logic                apb_in_reset = 1'b0;
  int                  core_reset_samples = 0;
  int                  apb_reset_samples = 0;

  assign control = {scan_out, irq, apb_pslverr, apb_pready, m_axis_tlast, m_axis_tvalid, s_axis_tready};

  initial begin
    for (int i = 0; i < 8; i++) begin
      control_name[i] = $sformatf("s_axis_tready[%0d]", i);
      control_name[13 + i] = $sformatf("scan_out[%0d]", i);
    end
    control_name[8]  = "m_axis_tvalid";
    control_name[9]  = "m_axis_tlast";
    control_name[10] = "apb_pready";
    control_name[11] = "apb_pslverr";
    control_name[12] = "irq";
    apb_side[10] = 1'b1;
    apb_side[11] = 1'b1;
    apb_side[12] = 1'b1;
  end

  // Outputs are sampled on the falling edge of either clock, away from the
  // rising edges that launch them. While a domain is in reset its own
  // outputs are watched from its second clock edge on, since the APB
  // registers clear synchronously.
  always @(negedge clk or negedge pclk) begin
    core_reset_samples += int'(core_in_reset);
    apb_reset_samples += int'(apb_in_reset);
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(control[i])) begin
        if (watching) begin
          if (unknown_count[i] == 0) begin
            $display("%t: %s is %b", $realtime, control_name[i], control[i]);
          end
          unknown_count[i]++;
        end
        if (apb_side[i] ? apb_in_reset : core_in_reset) begin
          if (unknown_in_reset[i] == 0) begin
            $display("%t: %s is %b in reset", $realtime, control_name[i], control[i]);
          end
          unknown_in_reset[i]++;
        end
      end
    end
  end

  always @(negedge rst_n) begin
    repeat (2) @(posedge clk);
    core_in_reset = !rst_n;
  end

  always @(posedge rst_n) core_in_reset = 1'b0;

  always @(negedge presetn) begin
    repeat (2) @(posedge pclk);
    apb_in_reset = !presetn;
  end

  always @(posedge presetn) apb_in_reset = 1'b0;

  // CHECK RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $error("FAIL %s", what);
    end
  endtask

  // APB READ
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge pclk);
    apb_paddr <= address;
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // APB WRITE
  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, output logic error);
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwdata <= value;
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  // SLOT STROBE
  task automatic strobe();
    @(posedge clk);
    slot_strobe <= 1'b1;
    @(posedge clk);
    slot_strobe <= 1'b0;
  endtask

  // ONE SLOT OF SAMPLES
  // Every stream gets 256 beats of small random samples, far below the
  // detection threshold, so the engine searches every stream and finds
  // nothing. Writing all eight streams leaves no slot word unknown.
  localparam int SLOT_BEATS = 256;

  task automatic fill_slot();
    int sent [8];
    foreach (sent[stream]) sent[stream] = 0;
    while (sent.sum() < 8 * SLOT_BEATS) begin
      for (int stream = 0; stream < 8; stream++) begin
        s_axis_tvalid[stream] <= sent[stream] < SLOT_BEATS;
        for (int part = 0; part < 4; part++) begin
          s_axis_tdata[32 * stream + 8 * part +: 8] <= 8'($signed($urandom_range(7)) - 4);
        end
      end
      @(posedge clk);
      for (int stream = 0; stream < 8; stream++) begin
        if (s_axis_tvalid[stream] && s_axis_tready[stream] === 1'b1) begin
          sent[stream]++;
        end
      end
    end
    s_axis_tvalid <= '0;
  endtask

  // MESSAGES
  // A case of the testbench's scenarios (plusarg message_case) gives one
  // slot of beats with a burst in it, its figures and its message beats.
  logic [31:0] case_beats [8 * SLOT_BEATS];
  logic [31:0] case_figures [16];
  logic [31:0] case_messages [64];
  string       case_name;
  logic [31:0] received [$];
  int          unknown_beats = 0;

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      received.push_back(m_axis_tdata);
      if ($isunknown(m_axis_tdata)) begin
        unknown_beats++;
      end
      $display("%t: message beat %h%s", $realtime, m_axis_tdata, m_axis_tlast ? " last" : "");
    end
  end

  // The writers take a beat every cycle, so a stall is an error here.
  task automatic send_case_slot();
    int stalls = 0;
    for (int beat = 0; beat < SLOT_BEATS; beat++) begin
      for (int stream = 0; stream < 8; stream++) begin
        s_axis_tvalid[stream] <= 1'b1;
        s_axis_tdata[32 * stream +: 32] <= case_beats[SLOT_BEATS * stream + beat];
      end
      @(posedge clk);
      stalls += int'(s_axis_tready !== 8'hFF);
    end
    s_axis_tvalid <= '0;
    check(stalls == 0, $sformatf("s_axis_tready low in %0d cycles of the case slot", stalls));
  endtask

  // SEQUENCE
  localparam logic [11:0] MAPPED [12] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014,
    12'h018, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030
  };

  localparam int ENGINE_CYCLES = 12000;  // about 8,000 busy cycles for eight searches

  logic [31:0] data;
  logic        error;
  logic [7:0]  id_version = 8'h01;  // ECO2 reads 0x03

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Every register and latch starts unknown. Each reset is held for
    // exactly its minimum length.
    void'($value$plusargs("core_reset_delay_ns=%d", core_reset_delay_ns));
    void'($value$plusargs("apb_reset_delay_ns=%d", apb_reset_delay_ns));
    void'($value$plusargs("id_version=%h", id_version));
    $display("core reset from %0d ns, APB reset from %0d ns", core_reset_delay_ns, apb_reset_delay_ns);
    fork
      begin
        #(core_reset_delay_ns) rst_n = 1'b0;
        #(CORE_RESET_CYCLES * CLK_PERIOD_NS) rst_n = 1'b1;
      end
      begin
        #(apb_reset_delay_ns) presetn = 1'b0;
        #(APB_RESET_CYCLES * PCLK_PERIOD_NS) presetn = 1'b1;
      end
    join

    // A reset ends at the second rising edge of its clock after the pin rises.
    repeat (2) @(posedge clk);
    repeat (2) @(posedge pclk);
    watching = 1'b1;
    $display("%t: both resets ended", $realtime);

    // Idle, then a read of every mapped register
    repeat (64) @(posedge clk);
    foreach (MAPPED[i]) begin
      apb_read(MAPPED[i], data, error);
      check(!$isunknown(data) && error === 1'b0, $sformatf("read of 0x%03h gives data %h, error %b", MAPPED[i], data, error));
    end
    apb_read(12'h000, data, error);
    check(data[31:8] === {16'h4153, id_version}, $sformatf("ID reads %h", data));
    $display("%t: ID reads %h", $realtime, data);

    // A slot strobe with the engine disabled starts both transfers between
    // the clocks, and the status registers are read once they have crossed.
    strobe();
    repeat (96) @(posedge clk);
    foreach (MAPPED[i]) begin
      apb_read(MAPPED[i], data, error);
      check(!$isunknown(data) && error === 1'b0, $sformatf("read of 0x%03h after a strobe gives data %h, error %b", MAPPED[i], data, error));
    end

    // The engine is enabled and searches one slot of every stream. The
    // next strobe brings its busy count to the status registers.
    apb_write(12'h004, 32'd1, error);
    check(error === 1'b0, "write of CONTROL");
    fill_slot();
    strobe();
    repeat (ENGINE_CYCLES) @(posedge clk);
    strobe();
    repeat (96) @(posedge clk);
    foreach (MAPPED[i]) begin
      apb_read(MAPPED[i], data, error);
      check(!$isunknown(data) && error === 1'b0, $sformatf("read of 0x%03h after a searched slot gives data %h, error %b", MAPPED[i], data, error));
      if (MAPPED[i] == 12'h030) begin
        check(data > 0, "STAT_BUSY counts no busy cycle after a searched slot");
        $display("%t: STAT_BUSY reads %0d", $realtime, data);
      end
    end
    check(received.size() == 0, $sformatf("%0d message beats from a slot without a burst", received.size()));

    // One burst is decoded and its message sent. The header's slot number
    // depends on the strobes sent so far, and its amplitude on the
    // case's floating-point receiver, so only stream and offset are compared.
    if ($value$plusargs("message_case=%s", case_name)) begin
      $readmemh({"tests/cases/", case_name, ".beats.hex"}, case_beats);
      $readmemh({"tests/cases/", case_name, ".figures.hex"}, case_figures);
      $readmemh({"tests/cases/", case_name, ".messages.hex"}, case_messages);
      check(!$isunknown(case_figures[12]) && !$isunknown(case_beats[8 * SLOT_BEATS - 1]), $sformatf("case %s read", case_name));
    end
    if (!$isunknown(case_figures[12])) begin
      apb_write(12'h008, case_figures[2], error);
      apb_write(12'h00C, case_figures[3], error);
      apb_write(12'h010, case_figures[4], error);
      send_case_slot();
      strobe();
      repeat (int'(case_figures[12]) + 1000) @(posedge clk);
      strobe();
      repeat (96) @(posedge clk);
      check(received.size() == 5 * int'(case_figures[10]), $sformatf("%0d message beats, expected %0d", received.size(), 5 * case_figures[10]));
      check(unknown_beats == 0, $sformatf("%0d message beats with unknown bits", unknown_beats));
      for (int i = 0; i < received.size() && i < 5 * int'(case_figures[10]); i++) begin
        if (i % 5 == 0) begin
          check(received[i][23:8] === case_messages[i][23:8], $sformatf("header %h, expected %h", received[i], case_messages[i]));
        end else begin
          check(received[i] === case_messages[i], $sformatf("message beat %h, expected %h", received[i], case_messages[i]));
        end
      end
      foreach (MAPPED[i]) begin
        apb_read(MAPPED[i], data, error);
        check(!$isunknown(data) && error === 1'b0, $sformatf("read of 0x%03h after a message gives data %h, error %b", MAPPED[i], data, error));
      end
    end
    repeat (32) @(posedge clk);

    watching = 1'b0;
    check(core_reset_samples > 0 && apb_reset_samples > 0,
          $sformatf("outputs sampled %0d times in the core reset and %0d in the APB reset", core_reset_samples, apb_reset_samples));
    $display("outputs sampled %0d times in the core reset and %0d in the APB reset", core_reset_samples, apb_reset_samples);
    for (int i = 0; i < CONTROLS; i++) begin
      check(unknown_count[i] == 0, $sformatf("%s unknown in %0d samples after reset", control_name[i], unknown_count[i]));
      check(unknown_in_reset[i] == 0, $sformatf("%s unknown in %0d samples in reset", control_name[i], unknown_in_reset[i]));
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
