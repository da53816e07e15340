// Top-level test of the gain drop: LOOP count through the snapshot to the carrier loop, and the slot's messages.
`timescale 1ns/1ps

module gain_drop_top_tb;

  localparam int  SEARCH_LANES = 16;
  localparam real CLK_PERIOD   = 8.333;
  localparam real PCLK_PERIOD  = 20.0;

  localparam logic [11:0] ID             = 12'h000;
  localparam logic [11:0] CONTROL        = 12'h004;
  localparam logic [11:0] THRESHOLD      = 12'h008;
  localparam logic [11:0] ATTEMPT_LIMIT  = 12'h00C;
  localparam logic [11:0] LOOP           = 12'h010;
  localparam logic [11:0] STAT_MESSAGES  = 12'h020;
  localparam logic [11:0] STAT_ATTEMPTS  = 12'h024;
  localparam logic [11:0] STAT_BUSY      = 12'h030;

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

  // A netlist has its lane count built in.
`ifdef GATE_NETLIST
  asmrx dut (
`else
  asmrx #(
    .SEARCH_LANES (SEARCH_LANES)
  ) dut (
`endif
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
    .m_axis_tready (1'b1),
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
  // Inputs change 1 ns after the edge, so that no gated register sees them
  // at the edge itself.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(posedge pclk);
    #1;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    apb_pwrite  <= write;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    #1;
    apb_penable <= 1'b1;
    @(posedge pclk);
    #1;
    read_data = apb_prdata;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, 32'd0, data);
  endtask

  // CASE FILES
  logic [31:0] beats [8*256];
  logic [31:0] figures [64];
  logic [31:0] message_file [1024];
  logic [31:0] expected [$];
  string       case_name;
  int          drop_count;
  int          loop_kp;
  int          loop_ki;
  int          case_lanes;

  // DEMODULATOR PROBES
  // A netlist keeps the names of registers on their output nets only, so
  // the update strobe is decoded from the state register (TRACK is 7). The
  // count and the drop flag are ECO registers, which the base netlist
  // lacks, so a netlist's drop is read from its selects instead. A netlist
  // is sampled at the falling edge, clear of its clock tree's delta cycles.
`ifdef GATE_NETLIST
  logic [3:0] probe_state;
  logic       probe_start;
  logic       probe_update;
  logic       probe_done;
  logic [7:0] probe_symbol;
  logic [3:0] probe_proportional;
  logic [3:0] probe_integral;
  logic       probe_drop;

  assign probe_state = {dut.\u_demod.state[3] , dut.\u_demod.state[2] , dut.\u_demod.state[1] , dut.\u_demod.state[0] };
  assign probe_start = dut.\u_engine_control.demod_start ;
  assign probe_update = (probe_state == 4'd7) && dut.\u_demod.second ;
  assign probe_done = dut.\u_demod.done ;
  assign probe_symbol = {dut.\u_demod.symbol[7] , dut.\u_demod.symbol[6] , dut.\u_demod.symbol[5] ,
                         dut.\u_demod.symbol[4] , dut.\u_demod.symbol[3] , dut.\u_demod.symbol[2] ,
                         dut.\u_demod.symbol[1] , dut.\u_demod.symbol[0] };
  assign probe_proportional = {dut.\u_demod.proportional_select[3] , dut.\u_demod.proportional_select[2] ,
                               dut.\u_demod.proportional_select[1] , dut.\u_demod.proportional_select[0] };
  assign probe_integral = {dut.\u_demod.integral_select[3] , dut.\u_demod.integral_select[2] ,
                           dut.\u_demod.integral_select[1] , dut.\u_demod.integral_select[0] };
  assign probe_drop = (probe_proportional == 4'(loop_kp + 2)) && (probe_integral == 4'(loop_ki + 2));
  wire   probe_clock = ~clk;
`else
  wire       probe_start = dut.u_demod.start;
  wire       probe_update = dut.u_demod.update;
  wire       probe_done = dut.u_demod.done;
  wire [7:0] probe_symbol = dut.u_demod.symbol;
  wire [3:0] probe_proportional = dut.u_demod.proportional_select;
  wire [3:0] probe_integral = dut.u_demod.integral_select;
  wire       probe_drop = dut.u_demod.gain_drop;
  wire       probe_clock = clk;
`endif

  // GAIN-DROP MONITOR
  // At every update of the tracking pass the drop must follow the count
  // that the core took with the snapshot, and the loop's selects must be
  // the LOOP selects, two larger once dropped. A demodulation that ends
  // with done must have dropped exactly from symbol 32 + count on.
  bit monitoring = 1'b0;
  int updates;
  int dropped;
  int finished_runs = 0;
  int dropped_runs = 0;
  bit expected_drop;

  always @(posedge probe_clock) begin
    if (monitoring) begin
      if (probe_start) begin
        updates = 0;
        dropped = 0;
      end
      if (probe_update) begin
        expected_drop = (drop_count != 0) && (int'(probe_symbol) >= 32 + drop_count);
        updates++;
        dropped += int'(probe_drop);
`ifndef GATE_NETLIST
        if (dut.u_demod.drop_count !== 5'(drop_count)) begin
          check("count at the demodulator", {27'd0, dut.u_demod.drop_count}, drop_count);
        end
        if (dut.u_demod.gain_drop !== expected_drop) begin
          check($sformatf("gain drop at symbol %0d", probe_symbol), {31'd0, dut.u_demod.gain_drop},
                {31'd0, expected_drop});
        end
`endif
        if (probe_proportional !== 4'(loop_kp + (expected_drop ? 2 : 0))) begin
          check($sformatf("proportional select at symbol %0d", probe_symbol),
                {28'd0, probe_proportional}, loop_kp + (expected_drop ? 2 : 0));
        end
        if (probe_integral !== 4'(loop_ki + (expected_drop ? 2 : 0))) begin
          check($sformatf("integral select at symbol %0d", probe_symbol),
                {28'd0, probe_integral}, loop_ki + (expected_drop ? 2 : 0));
        end
      end
      if (probe_done) begin
        finished_runs++;
        check("tracking updates of a demodulation", updates, 184);
        check("dropped updates of a demodulation", dropped, (drop_count == 0) ? 0 : 152 - drop_count);
        dropped_runs += (dropped != 0);
      end
    end
  end

  // MESSAGES
  logic [31:0] received [$];

  always @(posedge clk) begin
    if (m_axis_tvalid) begin
      received.push_back(m_axis_tdata);
    end
  end

  // SEQUENCE
  logic [31:0] value;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("BENCH FAIL");
      $fatal(1, "no +case given");
    end
    $readmemh({"tests/cases/", case_name, ".beats.hex"}, beats);
    $readmemh({"tests/cases/", case_name, ".figures.hex"}, figures);
    $readmemh({"tests/cases/", case_name, ".messages.hex"}, message_file);
    for (int i = 0; i < 5 * int'(figures[10]); i++) begin
      expected.push_back(message_file[i]);
    end
    drop_count = int'(figures[4][12:8]);
    loop_kp = int'(figures[4][2:0]);
    loop_ki = int'(figures[4][6:4]);

    repeat (20) @(posedge clk);
    #1;
    rst_n   <= 1'b1;
    presetn <= 1'b1;
    repeat (20) @(posedge clk);

    apb_write(CONTROL, figures[1]);
    apb_write(THRESHOLD, figures[2]);
    apb_write(ATTEMPT_LIMIT, figures[3]);
    apb_write(LOOP, figures[4]);
    apb_read(LOOP, value);
    check("LOOP read back", value, figures[4]);
`ifdef GATE_NETLIST
    // The busy cycles depend on the lane count, which the cases must share
    // with the netlist.
    if (!$value$plusargs("lanes=%d", case_lanes)) begin
      $display("BENCH FAIL");
      $fatal(1, "no +lanes given");
    end
    apb_read(ID, value);
    check("lane count in ID", value[7:0], case_lanes);
`endif

    for (int b = 0; b < 256; b++) begin
      @(posedge clk);
      #1;
      for (int s = 0; s < 8; s++) begin
        s_axis_tvalid[s]         <= 1'b1;
        s_axis_tdata[32*s +: 32] <= beats[256*s + b];
      end
    end
    @(posedge clk);
    #1;
    s_axis_tvalid <= '0;

    // This strobe ends the filling, and its snapshot brings the count.
    monitoring = 1'b1;
    @(posedge clk);
    #1;
    slot_strobe <= 1'b1;
    @(posedge clk);
    #1;
    slot_strobe <= 1'b0;
    repeat (50) @(posedge clk);
`ifndef GATE_NETLIST
    check("count in the core snapshot", {27'd0, dut.u_apb_regs.cfg_drop_count}, drop_count);
`endif
    repeat (int'(figures[12]) + 450) @(posedge clk);
    monitoring = 1'b0;
    @(posedge clk);
    #1;
    slot_strobe <= 1'b1;
    @(posedge clk);
    #1;
    slot_strobe <= 1'b0;
    repeat (100) @(posedge clk);

    apb_read(STAT_ATTEMPTS, value);
    check("STAT_ATTEMPTS", value, figures[11]);
    apb_read(STAT_BUSY, value);
    check("STAT_BUSY", value, figures[12]);
    apb_read(STAT_MESSAGES, value);
    check("STAT_MESSAGES", value, figures[10]);
    check("message beats", received.size(), expected.size());
    for (int i = 0; i < received.size() && i < expected.size(); i++) begin
      check($sformatf("message %0d beat %0d", i / 5, i % 5), received[i], expected[i]);
    end
    check("demodulations ending with done", finished_runs > 0, 1);
    check("demodulations with a drop", dropped_runs, (drop_count == 0) ? 0 : finished_runs);

    $display("%s: count %0d, %0d demodulations, %0d messages, %0d passed, %0d failed",
             case_name, drop_count, finished_runs, received.size() / 5, passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "gain-drop test failed");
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
