// Unit testbench of apb_regs: register map, snapshots, status, interrupts and resets of either clock.
`timescale 1ps / 1ps

module apb_regs_tb;

  localparam int SEARCH_LANES = 16;
  // Minimum reset lengths at the pins; plusargs can shorten them to find the margin
  int core_reset_cycles = 24;                    // clk periods
  int apb_reset_cycles = 8;                      // pclk periods
  localparam logic [30:0] CONFIG_RESET = {3'd6, 3'd3, 8'd44, 16'h0800, 1'b0};

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] THRESHOLD = 12'h008;
  localparam logic [11:0] ATTEMPT_LIMIT = 12'h00c;
  localparam logic [11:0] LOOP = 12'h010;
  localparam logic [11:0] IRQ_STATUS = 12'h014;
  localparam logic [11:0] IRQ_ENABLE = 12'h018;
  localparam logic [11:0] STAT_MESSAGES = 12'h020;

  // CLOCKS
  // The core clock runs at 120 MHz. pclk is 50 MHz give or take 1%, with a
  // random phase, so the two drift through every phase during a run.
  int clk_half = 4167;
  int pclk_half;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    pclk_half = 9900 + $urandom_range(0, 200);
    #($urandom_range(0, 2 * clk_half));
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #($urandom_range(0, 2 * pclk_half + 1));
    forever #(pclk_half) pclk = ~pclk;
  end

  // RESETS
  // Both pins fall after a few clock cycles, so that flops started at random
  // see the edge of their asynchronous reset.
  logic rst_pin_n = 1'b1;
  logic presetn_pin = 1'b1;

  initial begin
    #(200000);
    rst_pin_n = 1'b0;
    presetn_pin = 1'b0;
  end
  logic rst_n;
  logic presetn;

  reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  reset_sync u_reset_sync_apb (
    .clk       (pclk),
    .rst_n_in  (presetn_pin),
    .test_mode (1'b0),
    .rst_n_out (presetn)
  );

  // DEVICE UNDER TEST
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  logic        strobe = 1'b0;
  logic [2:0]  event_pulse = 3'b000;             // abandoned, overrun, message sent
  logic [5:0][31:0] counters = '0;
  logic        cfg_valid;
  logic        cfg_enable;
  logic [15:0] cfg_threshold;
  logic [7:0]  cfg_attempt_limit;
  logic [2:0]  cfg_kp_select;
  logic [2:0]  cfg_ki_select;

  apb_regs #(
    .SEARCH_LANES (SEARCH_LANES)
  ) dut (
    .pclk              (pclk),
    .presetn           (presetn),
    .apb_paddr         (paddr),
    .apb_psel          (psel),
    .apb_penable       (penable),
    .apb_pwrite        (pwrite),
    .apb_pwdata        (pwdata),
    .apb_prdata        (prdata),
    .apb_pready        (pready),
    .apb_pslverr       (pslverr),
    .irq               (irq),
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .strobe            (strobe),
    .cfg_valid         (cfg_valid),
    .cfg_enable        (cfg_enable),
    .cfg_threshold     (cfg_threshold),
    .cfg_attempt_limit (cfg_attempt_limit),
    .cfg_kp_select     (cfg_kp_select),
    .cfg_ki_select     (cfg_ki_select),
    .event_message     (event_pulse[0]),
    .event_overrun     (event_pulse[1]),
    .event_abandoned   (event_pulse[2]),
    .count_messages    (counters[0]),
    .count_attempts    (counters[1]),
    .count_abandoned   (counters[2]),
    .count_overruns    (counters[3]),
    .count_busy        (counters[4]),
    .count_slots       (counters[5])
  );

  logic [30:0] cfg_bus;
  assign cfg_bus = {cfg_ki_select, cfg_kp_select, cfg_attempt_limit, cfg_threshold, cfg_enable};

  // ERROR COUNTING
  int errors = 0;
  int checks = 0;

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $error("%0t: %s", $realtime, message);
    end
  endfunction

  // REGISTER MODEL
  logic        model_enable;
  logic [15:0] model_threshold;
  logic [7:0]  model_attempt_limit;
  logic [2:0]  model_kp;
  logic [2:0]  model_ki;
  logic [2:0]  model_irq_enable;
  bit          config_history [logic [30:0]];     // every configuration the registers held

  function automatic logic [30:0] model_config();
    return {model_ki, model_kp, model_attempt_limit, model_threshold, model_enable};
  endfunction

  function automatic void model_reset();
    model_enable = 1'b0;
    model_threshold = 16'h0800;
    model_attempt_limit = 8'd44;
    model_kp = 3'd3;
    model_ki = 3'd6;
    model_irq_enable = 3'd0;
    config_history[model_config()] = 1'b1;
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] address);
    case (address)
      ID: return {16'h4153, 8'h01, 8'(SEARCH_LANES)};
      CONTROL: return {31'd0, model_enable};
      THRESHOLD: return {16'd0, model_threshold};
      ATTEMPT_LIMIT: return {24'd0, model_attempt_limit};
      LOOP: return {25'd0, model_ki, 1'b0, model_kp};
      IRQ_ENABLE: return {29'd0, model_irq_enable};
      default: return 32'd0;
    endcase
  endfunction

  function automatic bit model_writable(input logic [11:0] address);
    return address inside {CONTROL, THRESHOLD, ATTEMPT_LIMIT, LOOP, IRQ_STATUS, IRQ_ENABLE};
  endfunction

  function automatic bit model_mapped(input logic [11:0] address);
    return address inside {ID, CONTROL, THRESHOLD, ATTEMPT_LIMIT, LOOP, IRQ_STATUS, IRQ_ENABLE}
        || (address >= 12'h020 && address <= 12'h034 && address[1:0] == 2'b00);
  endfunction

  function automatic void model_write(input logic [11:0] address, input logic [31:0] data);
    case (address)
      CONTROL: model_enable = data[0];
      THRESHOLD: model_threshold = data[15:0];
      ATTEMPT_LIMIT: model_attempt_limit = data[7:0];
      LOOP: begin
        model_kp = data[2:0];
        model_ki = data[6:4];
      end
      IRQ_ENABLE: model_irq_enable = data[2:0];
      default: ;
    endcase
    config_history[model_config()] = 1'b1;
  endfunction

  // APB MASTER
  // A transfer starts with its setup phase in the cycle after the call's
  // pclk edge. Read data and the response are taken at the edge that ends
  // the access phase.
  task automatic apb_from_edge(input bit write, input logic [11:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output logic error);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    @(posedge pclk);
    read_data = prdata;
    error = pslverr;
    check(pready === 1'b1, "PREADY low");
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    @(posedge pclk);
    apb_from_edge(1'b1, address, data, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge pclk);
    apb_from_edge(1'b0, address, 32'd0, data, error);
  endtask

  // Write, check the response and update the model
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic error;
    apb_write(address, data, error);
    check(error === !model_writable(address), $sformatf("PSLVERR %b on write to 0x%03h", error, address));
    if (model_writable(address)) begin
      model_write(address, data);
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    check(error === 1'b0, $sformatf("PSLVERR on read of 0x%03h", address));
    check(data === expected, $sformatf("read 0x%03h: 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  // CORE SIDE DRIVERS
  // Counters move every cycle, so a status value shows the cycle it was taken in.
  always @(posedge clk) begin
    #1;
    for (int i = 0; i < 6; i++) begin
      counters[i] <= counters[i] + 32'(i + 1) + 32'($urandom_range(0, 3));
    end
  end

  logic [5:0][31:0] counters_at_strobe;
  int strobe_count = 0;

  task automatic pulse_strobe();
    @(posedge clk);
    #2;
    strobe = 1'b1;
    @(posedge clk);
    counters_at_strobe = counters;
    strobe_count++;
    #2;
    strobe = 1'b0;
  endtask

  task automatic pulse_events(input logic [2:0] kinds, input int cycles = 1);
    @(posedge clk);
    #2;
    event_pulse = kinds;
    repeat (cycles) @(posedge clk);
    #2;
    event_pulse = 3'b000;
  endtask

  // MONITORS
  // The core's configuration changes only in a cfg_valid cycle, or by a core
  // reset, and is always a whole value that the registers once held.
  int cfg_valid_count = 0;
  logic [30:0] cfg_previous;
  logic rst_n_previous = 1'b0;

  // Monitors start with the first reset of their domain
  bit core_reset_seen = 1'b0;
  bit apb_reset_seen = 1'b0;

  always @(negedge rst_n) begin
    core_reset_seen = 1'b1;
  end

  always @(negedge presetn) begin
    apb_reset_seen = 1'b1;
  end

  always @(posedge clk) begin
    if (core_reset_seen && rst_n === 1'b1 && rst_n_previous === 1'b1) begin
      check(!$isunknown(cfg_valid), "cfg_valid unknown");
      if (cfg_bus !== cfg_previous) begin
        check(cfg_valid === 1'b1, $sformatf("configuration changed to 0x%08h without cfg_valid", cfg_bus));
      end
      if (cfg_valid === 1'b1) begin
        cfg_valid_count++;
        check(config_history.exists(cfg_bus), $sformatf("torn configuration 0x%08h", cfg_bus));
      end
    end
    if (rst_n === 1'b0) begin
      check(cfg_valid !== 1'b1, "cfg_valid in core reset");
    end
    cfg_previous = cfg_bus;
    rst_n_previous = rst_n;
  end

  // Once the APB side has been reset, its outputs are never unknown
  bit apb_outputs_known = 1'b0;

  always @(posedge pclk) begin
    if (apb_reset_seen && presetn === 1'b1) begin
      apb_outputs_known = 1'b1;
    end
    if (apb_outputs_known) begin
      check(!$isunknown({irq, pslverr, pready}), "APB control output unknown");
    end
  end

  // An event and a write of 1 that meet on one IRQ_STATUS bit leave it set
  int irq_collisions = 0;

  always @(posedge pclk) begin
    if (apb_outputs_known) begin
      for (int i = 0; i < 3; i++) begin
        if (dut.toggle_edge[2 + i] === 1'b1 && dut.irq_clear[i] === 1'b1) begin
          irq_collisions++;
          #1;
          check(dut.irq_status[i] === 1'b1, "event lost against a clearing write");
        end
      end
    end
  end

  // WAITS
  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // Long enough for any transfer between the clocks to finish
  task automatic settle();
    wait_clk(60);
  endtask

  // A strobe must bring the configuration registers to the core, and the
  // counters of that strobe to the status registers.
  // Snapshot latency from the strobe cycle to the cfg_valid cycle, in clk cycles
  int latency_min = 1000;
  int latency_max = 0;

  task automatic expect_snapshot_at_strobe();
    int count_before;
    int latency;
    count_before = cfg_valid_count;
    pulse_strobe();
    latency = 0;
    while (cfg_valid_count == count_before && latency < 60) begin
      @(posedge clk);
      latency++;
    end
    latency_min = (latency < latency_min) ? latency : latency_min;
    latency_max = (latency > latency_max) ? latency : latency_max;
    settle();
    check(cfg_valid_count == count_before + 1,
          $sformatf("%0d snapshots after a strobe, expected 1", cfg_valid_count - count_before));
    check(cfg_bus === model_config(), $sformatf("core holds 0x%08h, registers 0x%08h", cfg_bus, model_config()));
    for (int i = 0; i < 6; i++) begin
      expect_register(STAT_MESSAGES + 12'(4 * i), counters_at_strobe[i]);
    end
  endtask

  task automatic write_random_config();
    write_register(CONTROL, $urandom());
    write_register(THRESHOLD, $urandom());
    write_register(ATTEMPT_LIMIT, $urandom());
    write_register(LOOP, $urandom());
  endtask

  task automatic expect_all_registers();
    expect_register(ID, model_read(ID));
    expect_register(CONTROL, model_read(CONTROL));
    expect_register(THRESHOLD, model_read(THRESHOLD));
    expect_register(ATTEMPT_LIMIT, model_read(ATTEMPT_LIMIT));
    expect_register(LOOP, model_read(LOOP));
    expect_register(IRQ_ENABLE, model_read(IRQ_ENABLE));
  endtask

  // RESET PULSES
  // Lengths count at the pins, from an assertion at any time.
  task automatic core_reset(input int cycles);
    rst_pin_n = 1'b0;
    #(cycles * 2 * clk_half);
    rst_pin_n = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    presetn_pin = 1'b0;
    #(cycles * 2 * pclk_half);
    presetn_pin = 1'b1;
  endtask

  task automatic both_reset();
    fork
      core_reset(core_reset_cycles);
      apb_reset(apb_reset_cycles);
    join
  endtask

  task automatic wait_out_of_reset();
    wait (rst_n === 1'b1 && presetn === 1'b1);
  endtask

  // IRQ WATCH
  // Counts pclk cycles with irq high while a watch is open
  bit watch_irq = 1'b0;
  int irq_high_cycles = 0;

  always @(posedge pclk) begin
    if (watch_irq && irq === 1'b1) begin
      irq_high_cycles++;
    end
  end

  // TESTS
  task automatic test_power_up();
    int order;
    int gap;
    order = $urandom_range(0, 2);
    gap = $urandom_range(0, 2000);
    wait (rst_pin_n === 1'b0);
    fork
      begin
        #(core_reset_cycles * 2 * clk_half);
        if (order == 1) begin
          #(gap * 1000);
        end
        rst_pin_n = 1'b1;
      end
      begin
        #(apb_reset_cycles * 2 * pclk_half);
        if (order == 0) begin
          #(gap * 1000);
        end
        presetn_pin = 1'b1;
      end
    join
    model_reset();
    wait_out_of_reset();
    settle();
    check(cfg_valid_count == 1, $sformatf("%0d snapshots after power-up, expected 1", cfg_valid_count));
    check(cfg_bus === CONFIG_RESET, "core configuration after power-up");
    expect_all_registers();
    expect_register(IRQ_STATUS, 32'd0);
    for (int i = 0; i < 6; i++) begin
      expect_register(STAT_MESSAGES + 12'(4 * i), 32'd0);
    end
    check(irq === 1'b0, "irq after power-up");
    $display("power-up: release order %0d, gap %0d ns", order, gap);
  endtask

  task automatic test_register_access();
    logic [31:0] data;
    logic error;
    logic [11:0] address;
    logic [11:0] read_only [7] = '{ID, 12'h020, 12'h024, 12'h028, 12'h02c, 12'h030, 12'h034};

    for (int i = 0; i < 20; i++) begin
      write_random_config();
      write_register(IRQ_ENABLE, $urandom());
      expect_all_registers();
    end
    write_register(IRQ_ENABLE, 32'd0);

    foreach (read_only[i]) begin
      apb_read(read_only[i], data, error);
      write_register(read_only[i], ~data);
      expect_register(read_only[i], data);
    end

    for (int i = 0; i < 200; i++) begin
      address = (i < 4) ? 12'h01c : 12'($urandom());
      if (i == 4) begin
        address = 12'h038;
      end
      if (i == 5) begin
        address = 12'hffc;
      end
      if (!model_mapped(address)) begin
        apb_read(address, data, error);
        check(error === 1'b1 && data === 32'd0, $sformatf("unmapped read 0x%03h: 0x%08h PSLVERR %b", address, data, error));
        apb_write(address, $urandom(), error);
        check(error === 1'b1, $sformatf("unmapped write 0x%03h: PSLVERR %b", address, error));
      end
    end
    expect_all_registers();
    expect_register(IRQ_STATUS, 32'd0);
  endtask

  task automatic test_snapshot_at_strobe();
    logic [30:0] core_before;
    int count_before;
    logic [5:0][31:0] first_counters;
    logic [31:0] data;
    logic error;

    for (int i = 0; i < 5; i++) begin
      core_before = cfg_bus;
      count_before = cfg_valid_count;
      write_random_config();
      wait_clk($urandom_range(100, 400));
      check(cfg_valid_count == count_before && cfg_bus === core_before, "configuration reached the core without a strobe");
      expect_snapshot_at_strobe();
    end

    // A write that meets the strobe gives either value, then the next strobe the new one
    for (int i = 0; i < 20; i++) begin
      fork
        pulse_strobe();
        write_register(THRESHOLD, $urandom());
      join
      settle();
      expect_snapshot_at_strobe();
    end

    // Two strobes within one transfer: two snapshots, and the status of the first
    count_before = cfg_valid_count;
    pulse_strobe();
    first_counters = counters_at_strobe;
    wait_clk(2);
    pulse_strobe();
    settle();
    check(cfg_valid_count == count_before + 2, "two close strobes");
    for (int i = 0; i < 6; i++) begin
      apb_read(STAT_MESSAGES + 12'(4 * i), data, error);
      check(data === first_counters[i], "status of the first of two close strobes");
    end
  endtask

  task automatic test_interrupts();
    logic [31:0] data;
    logic error;

    write_register(IRQ_ENABLE, 32'd0);
    for (int kind = 0; kind < 3; kind++) begin
      pulse_events(3'(1 << kind));
      settle();
      expect_register(IRQ_STATUS, 32'(1 << kind));
      check(irq === 1'b0, "irq while disabled");
      write_register(IRQ_STATUS, 32'd0);
      expect_register(IRQ_STATUS, 32'(1 << kind));
      write_register(IRQ_ENABLE, 32'(7 & ~(1 << kind)));
      wait_pclk(2);
      check(irq === 1'b0, "irq from a disabled bit");
      write_register(IRQ_ENABLE, 32'(1 << kind));
      wait_pclk(2);
      check(irq === 1'b1, "irq from an enabled bit");
      write_register(IRQ_STATUS, 32'(1 << kind));
      wait_pclk(2);
      check(irq === 1'b0, "irq after clearing");
      expect_register(IRQ_STATUS, 32'd0);
    end

    // Events in consecutive cycles are never lost
    write_register(IRQ_ENABLE, 32'd7);
    for (int length = 1; length <= 16; length++) begin
      if (length % 2 == 1) begin
        pulse_events(3'd7, length);
      end else begin
        for (int i = 0; i < length; i++) begin
          pulse_events(3'd7);
        end
      end
      settle();
      expect_register(IRQ_STATUS, 32'd7);
      check(irq === 1'b1, "irq after an event burst");
      write_register(IRQ_STATUS, 32'd7);
    end

    // Events swept across a clearing write
    for (int offset = 0; offset < 48; offset++) begin
      fork
        begin
          wait_clk(offset / 2);
          #((offset % 2) * clk_half);
          write_register(IRQ_STATUS, 32'd7);
        end
        pulse_events(3'd7);
      join
      settle();
      apb_read(IRQ_STATUS, data, error);
      check(irq === |data[2:0], "irq against IRQ_STATUS");
      write_register(IRQ_STATUS, 32'd7);
      settle();
    end
    expect_register(IRQ_STATUS, 32'd0);
    check(irq === 1'b0, "irq after the sweep");
  endtask

  // Reset of one kind at its minimum length: 0 core, 1 APB, 2 both
  task automatic apply_reset(input int kind);
    case (kind)
      0: core_reset(core_reset_cycles);
      1: apb_reset(apb_reset_cycles);
      default: both_reset();
    endcase
    if (kind != 0) begin
      model_reset();
    end
  endtask

  task automatic test_toggle_parity();
    logic [30:0] core_before;
    int count_before;
    string name;

    for (int round = 0; round < 48; round++) begin
      int kind;
      int parity;
      kind = round % 3;
      parity = (round / 3) % 2;
      begin
        name = $sformatf("reset %0d after %s toggles", kind, parity ? "odd" : "even");
        write_random_config();
        for (int i = 0; i < 2 - parity; i++) begin
          expect_snapshot_at_strobe();
        end
        for (int i = 0; i < 2 - parity; i++) begin
          pulse_events(3'd7);
          wait_clk(8);
        end
        settle();
        write_register(IRQ_STATUS, 32'd7);
        write_register(IRQ_ENABLE, 32'd7);
        expect_register(IRQ_STATUS, 32'd0);
        core_before = cfg_bus;
        count_before = cfg_valid_count;

        #($urandom_range(0, 100000));
        apply_reset(kind);
        wait_out_of_reset();
        if (kind != 0) begin
          write_register(IRQ_ENABLE, 32'd7);
        end
        watch_irq = 1'b1;
        irq_high_cycles = 0;
        wait_clk(360);
        watch_irq = 1'b0;
        check(irq_high_cycles == 0, {name, ": phantom interrupt"});
        expect_register(IRQ_STATUS, 32'd0);
        if (kind == 1) begin
          check(cfg_valid_count == count_before && cfg_bus === core_before, {name, ": configuration changed before the strobe"});
        end else begin
          check(cfg_valid_count == count_before + 1, {name, ": no reload after the core reset"});
          check(cfg_bus === model_config(), {name, ": reloaded configuration"});
        end
        expect_all_registers();
        expect_snapshot_at_strobe();
      end
    end
    write_register(IRQ_ENABLE, 32'd0);
  endtask

  task automatic test_first_cycle();
    logic [31:0] data;
    logic [31:0] value;
    logic error;

    // APB reset: a setup phase sampled in reset is refused, the next one is served
    for (int i = 0; i < 8; i++) begin
      write_random_config();
      value = $urandom();
      #($urandom_range(0, 20000));
      apb_reset(apb_reset_cycles);
      model_reset();
      @(posedge pclk);
      apb_from_edge(1'b1, THRESHOLD, value, data, error);
      check(error === 1'b1, "transfer sampled in reset accepted");
      expect_register(THRESHOLD, 32'h0800);
      apb_reset(apb_reset_cycles);
      @(posedge presetn);
      if (i % 2 == 0) begin
        apb_from_edge(1'b1, THRESHOLD, value, data, error);
        check(error === 1'b0, "write in the first cycle after the APB reset refused");
        model_write(THRESHOLD, value);
      end else begin
        apb_from_edge(1'b0, ID, 32'd0, data, error);
        check(error === 1'b0 && data === model_read(ID), "read in the first cycle after the APB reset");
      end
      expect_all_registers();
    end

    // Core reset: an event and a strobe in the first cycle are taken
    for (int i = 0; i < 8; i++) begin
      write_random_config();
      write_register(IRQ_STATUS, 32'd7);
      #($urandom_range(0, 20000));
      core_reset(core_reset_cycles);
      @(posedge rst_n);
      #2;
      event_pulse = 3'd7;
      strobe = 1'b1;
      @(posedge clk);
      counters_at_strobe = counters;
      #2;
      event_pulse = 3'd0;
      strobe = 1'b0;
      settle();
      expect_register(IRQ_STATUS, 32'd7);
      check(cfg_bus === model_config(), "configuration after a strobe in the first cycle");
      for (int j = 0; j < 6; j++) begin
        expect_register(STAT_MESSAGES + 12'(4 * j), counters_at_strobe[j]);
      end
    end
    write_register(IRQ_STATUS, 32'd7);

    // Both resets: the APB side and the core side each take a transfer in their first cycle
    for (int i = 0; i < 8; i++) begin
      write_random_config();
      value = $urandom();
      #($urandom_range(0, 20000));
      fork
        both_reset();
        begin
          @(posedge presetn);
          apb_from_edge(1'b1, THRESHOLD, value, data, error);
          check(error === 1'b0, "write in the first cycle after both resets refused");
        end
        begin
          @(posedge rst_n);
          #2;
          event_pulse = 3'd7;
          @(posedge clk);
          #2;
          event_pulse = 3'd0;
        end
      join
      model_reset();
      model_write(THRESHOLD, value);
      settle();
      expect_all_registers();
      check(cfg_bus === model_config(), "configuration after both resets");
      expect_register(IRQ_STATUS, 32'd7);
      write_register(IRQ_STATUS, 32'd7);
      expect_snapshot_at_strobe();
    end
  endtask

  task automatic test_reset_sweep();
    int count_before;
    int allowed;
    int events;

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 48; offset++) begin
        write_random_config();
        count_before = cfg_valid_count;
        events = $urandom_range(0, 2);
        fork
          pulse_strobe();
          begin
            repeat (events) begin
              pulse_events(3'($urandom()));
            end
          end
          begin
            wait_clk(offset);
            #($urandom_range(0, 2 * clk_half));
            apply_reset(kind);
          end
        join
        wait_out_of_reset();

        // Writes right after the reset race the reissued snapshot
        write_random_config();
        write_random_config();
        settle();
        allowed = (kind == 1) ? 1 : 2;
        check(cfg_valid_count - count_before <= allowed,
              $sformatf("reset %0d at %0d: %0d snapshots", kind, offset, cfg_valid_count - count_before));
        if (events == 0) begin
          expect_register(IRQ_STATUS, 32'd0);
        end
        expect_snapshot_at_strobe();
        write_register(IRQ_STATUS, 32'd7);
      end
    end
  endtask

  // Random resets over random traffic
  task automatic test_random_resets(input int rounds);
    int kind;
    bit traffic;
    for (int round = 0; round < rounds; round++) begin
      kind = $urandom_range(0, 2);
      traffic = 1'b1;
      fork
        begin
          while (traffic) begin
            pulse_events(3'($urandom()));
            wait_clk($urandom_range(0, 20));
            if ($urandom_range(0, 3) == 0) begin
              pulse_strobe();
            end
          end
        end
        begin
          write_random_config();
          #($urandom_range(0, 400000));
          apply_reset(kind);
          traffic = 1'b0;
        end
      join
      wait_out_of_reset();
      settle();
      if (kind != 1) begin
        check(cfg_bus === model_config(), $sformatf("random reset %0d: configuration not reloaded", kind));
      end
      expect_all_registers();
      expect_snapshot_at_strobe();
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("apb_reset_cycles=%d", apb_reset_cycles));
    #1;
    $display("apb_regs_tb: clk %0d ps, pclk %0d ps, resets of %0d clk and %0d pclk periods",
             2 * clk_half, 2 * pclk_half, core_reset_cycles, apb_reset_cycles);
    test_power_up();
    test_register_access();
    test_snapshot_at_strobe();
    test_interrupts();
    test_toggle_parity();
    test_first_cycle();
    test_reset_sweep();
    test_random_resets(40);
    check(irq_collisions > 0, "no event met a clearing write");
    $display("apb_regs_tb: snapshot %0d to %0d clk cycles after the strobe", latency_min, latency_max);
    $display("apb_regs_tb: %0d checks, %0d errors, %0d event and clear collisions", checks, errors, irq_collisions);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

  initial begin
    #(20_000_000_000);
    $fatal(1, "time-out");
  end

endmodule
