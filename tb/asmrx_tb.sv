`timescale 1ns/1ps

module asmrx_tb;

  // CLOCKS AND RESETS
  real clk_period_ns;
  real pclk_period_ns = 20.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(clk_period_ns / 2.0) clk = ~clk;

  initial begin
    #(pclk_start_ns);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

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

  // INPUT SKEW
  // Inputs reach the pins 1 ns after the edge at which the bench drives
  // them. The design's gated clocks rise a few scheduling steps after the
  // free clocks, and some builds (coverage, netlists) then let a register
  // behind a clock gate take the value driven at its own edge.
  localparam real INPUT_SKEW_NS = 1.0;

  logic [255:0] s_axis_tdata_pin;
  logic [7:0]   s_axis_tvalid_pin;
  logic         slot_strobe_pin;
  logic         m_axis_tready_pin;
  logic [11:0]  apb_paddr_pin;
  logic         apb_psel_pin;
  logic         apb_penable_pin;
  logic         apb_pwrite_pin;
  logic [31:0]  apb_pwdata_pin;

  assign #(INPUT_SKEW_NS) s_axis_tdata_pin = s_axis_tdata;
  assign #(INPUT_SKEW_NS) s_axis_tvalid_pin = s_axis_tvalid;
  assign #(INPUT_SKEW_NS) slot_strobe_pin = slot_strobe;
  assign #(INPUT_SKEW_NS) m_axis_tready_pin = m_axis_tready;
  assign #(INPUT_SKEW_NS) apb_paddr_pin = apb_paddr;
  assign #(INPUT_SKEW_NS) apb_psel_pin = apb_psel;
  assign #(INPUT_SKEW_NS) apb_penable_pin = apb_penable;
  assign #(INPUT_SKEW_NS) apb_pwrite_pin = apb_pwrite;
  assign #(INPUT_SKEW_NS) apb_pwdata_pin = apb_pwdata;

  asmrx dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata_pin),
    .s_axis_tvalid (s_axis_tvalid_pin),
    .s_axis_tready (s_axis_tready),
    .slot_strobe   (slot_strobe_pin),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready_pin),
    .apb_paddr     (apb_paddr_pin),
    .apb_psel      (apb_psel_pin),
    .apb_penable   (apb_penable_pin),
    .apb_pwrite    (apb_pwrite_pin),
    .apb_pwdata    (apb_pwdata_pin),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // REGISTER MAP
  localparam logic [11:0] ID             = 12'h000;
  localparam logic [11:0] CONTROL        = 12'h004;
  localparam logic [11:0] THRESHOLD      = 12'h008;
  localparam logic [11:0] ATTEMPT_LIMIT  = 12'h00C;
  localparam logic [11:0] LOOP           = 12'h010;
  localparam logic [11:0] IRQ_STATUS     = 12'h014;
  localparam logic [11:0] IRQ_ENABLE     = 12'h018;
  localparam logic [11:0] STAT_MESSAGES  = 12'h020;
  localparam logic [11:0] STAT_ATTEMPTS  = 12'h024;
  localparam logic [11:0] STAT_ABANDONED = 12'h028;
  localparam logic [11:0] STAT_OVERRUNS  = 12'h02C;
  localparam logic [11:0] STAT_BUSY      = 12'h030;
  localparam logic [11:0] STAT_SLOTS     = 12'h034;

  localparam logic [11:0] READ_ONLY [7] = '{ID, STAT_MESSAGES, STAT_ATTEMPTS, STAT_ABANDONED,
                                            STAT_OVERRUNS, STAT_BUSY, STAT_SLOTS};
  localparam logic [11:0] UNMAPPED [9] = '{12'h01C, 12'h038, 12'h03C, 12'h100, 12'h800, 12'hFFC,
                                           12'h005, 12'h00A, 12'h037};

  // ID word of the top's 12 search lanes, version 0x01
  localparam logic [31:0] ID_VALUE = 32'h4153_010C;

  localparam int IRQ_MESSAGE   = 0;
  localparam int IRQ_OVERRUN   = 1;
  localparam int IRQ_ABANDONED = 2;

  // RESET LENGTHS
  // Minimum low time at the pin, in cycles of the reset's own clock. A
  // reset ends at the second rising edge after the pin rises.
  localparam int CORE_RESET_CYCLES = 24;
  localparam int APB_RESET_CYCLES  = 8;

  // An event or a status transfer lands within 7 pclk cycles, and a
  // snapshot within 24 clk cycles of its strobe.
  localparam int SETTLE_PCLK_CYCLES = 12;

  // RUN SETTINGS
  string test_name;
  int    seed;
  real   pclk_start_ns;
  int    ready_percent = 100;
  int    gap_percent = 0;
  int    search_lanes = 0;

  // RESULTS
  int passed_checks = 0;
  int failed_checks = 0;

  function automatic void check(input bit ok, input string name, input string detail = "");
    if (ok) begin
      passed_checks++;
      $display("PASS %s", name);
    end else begin
      failed_checks++;
      $display("FAIL %s: %s", name, detail);
    end
  endfunction

  task automatic finish_run();
    repeat (4) @(posedge clk);
    check_monitors();
    $display("checks passed %0d, failed %0d", passed_checks, failed_checks);
    if (failed_checks == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", failed_checks);
    end
    $finish;
  endtask

  // CYCLE COUNT
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // SAMPLE DRIVERS
  // One queue of beats a stream; tvalid may drop between beats when
  // gap_percent is set, and never drops while a beat waits for tready.
  logic [31:0] beat_queue [8][$];
  int          beats_accepted [8];
  logic [7:0]  flood = '0;              // streams sending zero beats in every cycle

  always @(posedge clk) begin
    if (flood != '0) begin
      s_axis_tvalid <= flood;
      s_axis_tdata <= '0;
    end else begin
      for (int stream = 0; stream < 8; stream++) begin
        logic holding;

        holding = s_axis_tvalid[stream] && !s_axis_tready[stream];
        if (s_axis_tvalid[stream] && s_axis_tready[stream]) begin
          void'(beat_queue[stream].pop_front());
          beats_accepted[stream]++;
        end
        if (!holding) begin
          if (beat_queue[stream].size() > 0 && $urandom_range(99, 0) >= gap_percent) begin
            s_axis_tvalid[stream] <= 1'b1;
            s_axis_tdata[32 * stream +: 32] <= beat_queue[stream][0];
          end else begin
            s_axis_tvalid[stream] <= 1'b0;
            s_axis_tdata[32 * stream +: 32] <= $urandom;
          end
        end
      end
    end
  end

  function automatic bit streams_drained();
    for (int stream = 0; stream < 8; stream++) begin
      if (beat_queue[stream].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic flush_streams();
    for (int stream = 0; stream < 8; stream++) begin
      beat_queue[stream].delete();
    end
  endtask

  // SLOT STROBE
  // The header's slot number is the strobe count since core reset, taken
  // at the strobe that ends the slot's filling.
  localparam int SLOT_NUMBER_OFFSET = 0;

  int     strobes_since_core_reset = 0;
  longint strobe_cycle = 0;

  task automatic strobe();
    @(posedge clk);
    slot_strobe <= 1'b1;
    @(posedge clk);
    slot_strobe <= 1'b0;
    strobe_cycle = cycle;
    if (rst_n) begin
      strobes_since_core_reset++;
    end
  endtask

  function automatic int slot_number();
    return (strobes_since_core_reset + SLOT_NUMBER_OFFSET) % 256;
  endfunction

  // MESSAGE SINK
  typedef logic [159:0] message_t;

  message_t received [$];
  longint   received_cycle [$];
  logic [31:0] beats_in_message [5];
  int       beat_index = 0;
  longint   header_cycle;
  int       headers_seen = 0;
  int       tlast_errors = 0;
  int       stability_errors = 0;
  int       beats_received = 0;
  logic     stalled = 1'b0;
  logic [32:0] stalled_beat;

  always @(posedge clk) begin
    if (stalled && !(m_axis_tvalid && {m_axis_tlast, m_axis_tdata} == stalled_beat)) begin
      stability_errors++;
    end
    stalled <= m_axis_tvalid && !m_axis_tready;
    stalled_beat <= {m_axis_tlast, m_axis_tdata};

    if (m_axis_tvalid && m_axis_tready) begin
      beats_received++;
      if (beat_index == 0) begin
        header_cycle = cycle;
        headers_seen++;
      end
      beats_in_message[beat_index] = m_axis_tdata;
      if (m_axis_tlast != (beat_index == 4)) begin
        tlast_errors++;
      end
      if (beat_index == 4 || m_axis_tlast) begin
        received.push_back({beats_in_message[0], beats_in_message[1], beats_in_message[2],
                            beats_in_message[3], beats_in_message[4]});
        received_cycle.push_back(header_cycle);
        beat_index = 0;
      end else begin
        beat_index++;
      end
    end

    if (ready_percent >= 100) begin
      m_axis_tready <= 1'b1;
    end else begin
      m_axis_tready <= $urandom_range(99, 0) < ready_percent;
    end
  end

  // PORT MONITORS
  // While the core is in reset no sample may be accepted and no message
  // offered; unknown values on control outputs count once reset has acted.
  int core_reset_port_errors = 0;
  int unknown_errors = 0;
  bit monitors_armed = 1'b0;
  int clk_edges_since_release = 0;

  always @(posedge clk) begin
    if ((!rst_n || clk_edges_since_release < 2) && (s_axis_tready != '0 || m_axis_tvalid)) begin
      core_reset_port_errors++;
    end
    if (!rst_n) begin
      clk_edges_since_release = 0;
    end else if (clk_edges_since_release < 2) begin
      clk_edges_since_release++;
    end
    if (monitors_armed && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
      unknown_errors++;
    end
  end

  always @(posedge pclk) begin
    if (monitors_armed && $isunknown({apb_pready, irq})) begin
      unknown_errors++;
    end
  end

  task automatic check_monitors();
    check(core_reset_port_errors == 0, "no sample accepted or message offered in core reset",
          $sformatf("%0d cycles", core_reset_port_errors));
    check(stability_errors == 0, "m_axis beat held while stalled", $sformatf("%0d beats", stability_errors));
    check(tlast_errors == 0, "m_axis_tlast on beat 4 only", $sformatf("%0d beats", tlast_errors));
    check(unknown_errors == 0, "no unknown control output", $sformatf("%0d cycles", unknown_errors));
  endtask

  // APB MASTER
  logic [31:0] apb_rdata;
  logic        apb_error;

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              input bit skip_idle = 1'b0);
    if (!skip_idle) begin
      @(posedge pclk);
    end
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? wdata : $urandom;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (!apb_pready);
    apb_rdata = apb_prdata;
    apb_error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_transfer(1'b1, address, data);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, '0);
    data = apb_rdata;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;

    apb_read(address, data);
    check(data === expected && apb_error === 1'b0, name,
          $sformatf("read 0x%08x pslverr %b, expected 0x%08x", data, apb_error, expected));
  endtask

  // RESET SEQUENCES
  // Each reset is asserted at a random point of its clock, held for a
  // given number of its own cycles and released at a random point.
  task automatic core_reset(input int cycles);
    #($urandom_range(8000, 0) * 0.001);
    rst_n = 1'b0;
    strobes_since_core_reset = 0;
    repeat (cycles) @(posedge clk);
    #($urandom_range(8000, 100) * 0.001);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    #($urandom_range(19000, 0) * 0.001);
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #($urandom_range(19000, 100) * 0.001);
    presetn = 1'b1;
  endtask

  // Transfers at the end of an APB reset: a setup phase sampled at the
  // edge that ends the reset is refused, one in the first cycle after it
  // is served.
  task automatic apb_first_access(input string name);
    logic [31:0] data;

    @(posedge presetn);
    @(posedge pclk);
    apb_transfer(1'b1, THRESHOLD, 32'h0000_3C5A, 1'b1);
    check(apb_error === 1'b1, {name, ": setup phase at the end of the reset refused"}, "no pslverr");
    apb_transfer(1'b0, THRESHOLD, 32'h0, 1'b1);
    check(apb_error === 1'b0 && apb_rdata === 32'h0000_0800, {name, ": read in the first cycle after the reset served"},
          $sformatf("pslverr %b, THRESHOLD 0x%08x", apb_error, apb_rdata));
  endtask

  task automatic apb_first_write(input string name);
    @(posedge presetn);
    repeat (2) @(posedge pclk);
    apb_transfer(1'b1, THRESHOLD, 32'h0000_3C5A, 1'b1);
    check(apb_error === 1'b0, {name, ": write in the first cycle after the reset served"}, "pslverr");
    apb_expect(THRESHOLD, 32'h0000_3C5A, {name, ": write in the first cycle after the reset taken"});
  endtask

  task automatic settle();
    repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (CORE_RESET_CYCLES + $urandom_range(3, 0)) @(posedge clk);
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    fork
      begin
        #($urandom_range(20000, 0) * 0.001);
        rst_n = 1'b1;
      end
      begin
        #($urandom_range(20000, 0) * 0.001);
        presetn = 1'b1;
      end
    join
    monitors_armed = 1'b1;
    settle();
  endtask

  task automatic configure(input logic [15:0] threshold, input logic [7:0] attempt_limit);
    apb_write(THRESHOLD, {16'd0, threshold});
    apb_write(ATTEMPT_LIMIT, {24'd0, attempt_limit});
    apb_write(CONTROL, 32'd1);
  endtask

  // TEST CASES
  // Each case of tests/cases has three files of 32-bit words: the beats
  // (slot, stream, 256 beats each), the expected message beats in order,
  // and the figures (totals, then six words a slot).
  localparam int MAX_SLOTS = 4;
  localparam int SLOT_FIGURES = 9;

  logic [31:0] case_beats [MAX_SLOTS][8][$];
  message_t    case_messages [MAX_SLOTS][$];
  int          case_attempts [MAX_SLOTS];
  int          case_busy [MAX_SLOTS];
  int          case_cancel_start [MAX_SLOTS];
  int          case_cancel_cycles [MAX_SLOTS];
  int          case_slots = 0;
  logic [31:0] case_control = 32'd1;
  logic [15:0] case_threshold = 16'h0800;
  logic [7:0]  case_attempt_limit = 8'd44;
  logic [31:0] case_loop = 32'h63;
  int          case_attempts_total = 0;
  int          case_busy_total = 0;

  function automatic bit read_words(input string path, ref logic [31:0] words [$]);
    int    file;
    string line;
    logic [31:0] word;

    words.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      check(1'b0, {"case file ", path}, "cannot be read");
      return 1'b0;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() >= 8 && line.substr(0, 1) != "//" && $sscanf(line, "%h", word) == 1) begin
        words.push_back(word);
      end
    end
    $fclose(file);
    return 1'b1;
  endfunction

  function automatic bit load_case(input string name);
    logic [31:0] beats [$];
    logic [31:0] messages [$];
    logic [31:0] figures [$];
    int          next_message;
    int          count;

    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      case_messages[slot].delete();
      for (int stream = 0; stream < 8; stream++) begin
        case_beats[slot][stream].delete();
      end
    end
    case_slots = 0;
    if (!read_words({"tests/cases/", name, ".beats.hex"}, beats)
        || !read_words({"tests/cases/", name, ".messages.hex"}, messages)
        || !read_words({"tests/cases/", name, ".figures.hex"}, figures)) begin
      return 1'b0;
    end

    case_slots = figures[0];
    if (case_slots < 1 || case_slots > MAX_SLOTS || figures.size() != SLOT_FIGURES + 6 * case_slots
        || beats.size() != case_slots * 8 * 256 || messages.size() != 5 * figures[5]) begin
      check(1'b0, {"case ", name, " readable"}, $sformatf("%0d slots, %0d figures, %0d beats, %0d message words",
                                                        case_slots, figures.size(), beats.size(), messages.size()));
      case_slots = 0;
      return 1'b0;
    end
    case_control = figures[1];
    case_threshold = figures[2][15:0];
    case_attempt_limit = figures[3][7:0];
    case_loop = figures[4];
    case_attempts_total = figures[6];
    case_busy_total = figures[7];

    next_message = 0;
    for (int slot = 0; slot < case_slots; slot++) begin
      for (int stream = 0; stream < 8; stream++) begin
        for (int index = 0; index < 256; index++) begin
          case_beats[slot][stream].push_back(beats[(slot * 8 + stream) * 256 + index]);
        end
      end
      count = figures[SLOT_FIGURES + 6 * slot + 1];
      for (int index = 0; index < count; index++) begin
        case_messages[slot].push_back({messages[5 * next_message], messages[5 * next_message + 1],
                                       messages[5 * next_message + 2], messages[5 * next_message + 3],
                                       messages[5 * next_message + 4]});
        next_message++;
      end
      case_attempts[slot] = figures[SLOT_FIGURES + 6 * slot + 2];
      case_busy[slot] = figures[SLOT_FIGURES + 6 * slot + 3];
      case_cancel_start[slot] = figures[SLOT_FIGURES + 6 * slot + 4];
      case_cancel_cycles[slot] = figures[SLOT_FIGURES + 6 * slot + 5];
    end
    return 1'b1;
  endfunction

  // MESSAGE CHECKS
  // The header's slot number follows the bench's own strobe count, so the
  // case file's slot field is replaced by it.
  function automatic message_t with_slot(input message_t message, input int slot_number);
    message_t result;

    result = message;
    result[159:152] = slot_number[7:0];
    return result;
  endfunction

  message_t expected [$];

  task automatic compare_messages(input string name);
    int count;
    int mismatches;
    int first_bad;

    count = received.size() < expected.size() ? received.size() : expected.size();
    mismatches = 0;
    first_bad = -1;
    for (int index = 0; index < count; index++) begin
      if (received[index] !== expected[index]) begin
        mismatches++;
        if (first_bad < 0) begin
          first_bad = index;
        end
      end
    end
    check(received.size() == expected.size(), {name, ": message count"},
          $sformatf("received %0d, expected %0d", received.size(), expected.size()));
    check(mismatches == 0, {name, ": messages equal to the model's, in order"},
          first_bad < 0 ? "" : $sformatf("%0d differ, first %0d: received %h expected %h",
                                         mismatches, first_bad, received[first_bad], expected[first_bad]));
  endtask

  task automatic clear_messages();
    received.delete();
    received_cycle.delete();
    expected.delete();
  endtask

  // SLOTS
  // run_slot loads the case's beats of one slot, lets the engine work on
  // the previous slot for the given cycles and ends both with a strobe.
  task automatic load_slot(input int slot);
    for (int stream = 0; stream < 8; stream++) begin
      foreach (case_beats[slot][stream][index]) begin
        beat_queue[stream].push_back(case_beats[slot][stream][index]);
      end
    end
  endtask

  task automatic expect_slot(input int slot, input int slot_number);
    foreach (case_messages[slot][index]) begin
      expected.push_back(with_slot(case_messages[slot][index], slot_number));
    end
  endtask

  int slot_number_filling;

  task automatic run_slot(input int slot, input int cycles);
    if (slot >= 0) begin
      load_slot(slot);
    end
    repeat (cycles) @(posedge clk);
    check(streams_drained(), $sformatf("slot %0d beats delivered before the strobe", slot), "queues not empty");
    strobe();
  endtask

  // Cycles granted to the engine for a slot: the model's busy cycles with
  // a margin, so that a slow design shows in STAT_BUSY before it loses
  // messages.
  function automatic int slot_cycles(input int slot);
    return case_busy[slot] + case_busy[slot] / 16 + 400;
  endfunction

  // STATUS
  typedef struct packed {
    logic [31:0] messages;
    logic [31:0] attempts;
    logic [31:0] abandoned;
    logic [31:0] overruns;
    logic [31:0] busy;
    logic [31:0] slots;
  } status_t;

  task automatic read_status(output status_t status);
    apb_read(STAT_MESSAGES, status.messages);
    apb_read(STAT_ATTEMPTS, status.attempts);
    apb_read(STAT_ABANDONED, status.abandoned);
    apb_read(STAT_OVERRUNS, status.overruns);
    apb_read(STAT_BUSY, status.busy);
    apb_read(STAT_SLOTS, status.slots);
    $display("status: slots %0d messages %0d attempts %0d abandoned %0d overruns %0d busy %0d",
             status.slots, status.messages, status.attempts, status.abandoned, status.overruns, status.busy);
  endtask

  // Sample writes take the slot buffers ahead of the engine, and the model
  // has no stalls, so each word written while a slot is processed may add
  // one busy cycle.
  localparam int STALL_CYCLES = 8 * 128;

  // CASE RUNS
  // Slot k of a case is filled while slot k-1 is processed. The engine
  // gets slot_cycles for each slot, and a last strobe ends the processing
  // of the last one.
  function automatic int fill_cycles();
    return 256 * 120 / (100 - gap_percent) + 64;
  endfunction

  task automatic run_case_slots(input int first, input int last);
    int cycles;

    for (int slot = first; slot <= last + 1; slot++) begin
      if (slot <= last) begin
        load_slot(slot);
      end
      cycles = fill_cycles();
      if (slot > first && slot_cycles(slot - 1) > cycles) begin
        cycles = slot_cycles(slot - 1);
      end
      repeat (cycles) @(posedge clk);
      check(streams_drained(), $sformatf("slot %0d beats delivered before its strobe", slot), "queues not empty");
      strobe();
      if (slot <= last) begin
        expect_slot(slot, slot_number());
      end
    end
  endtask

  task automatic wait_messages(input int cycles);
    for (int count = 0; count < cycles && received.size() < expected.size(); count++) begin
      @(posedge clk);
    end
    repeat (64) @(posedge clk);
  endtask

  task automatic start_case(input string name);
    void'(load_case(name));
    apb_write(LOOP, case_loop);
    configure(case_threshold, case_attempt_limit);
    clear_messages();
  endtask

  // Messages in order, status figures and the event interrupt of one case.
  task automatic finish_case(input string name, input bit attempts_known);
    status_t status;

    wait_messages(20000);
    settle();
    compare_messages(name);
    read_status(status);
    check(status.slots == strobes_since_core_reset - 1, {name, ": STAT_SLOTS counts the strobes before the last"},
          $sformatf("%0d after %0d strobes", status.slots, strobes_since_core_reset));
    check(status.messages == expected.size(), {name, ": STAT_MESSAGES counts the messages"},
          $sformatf("%0d, expected %0d", status.messages, expected.size()));
    if (attempts_known) begin
      check(status.attempts == case_attempts_total, {name, ": STAT_ATTEMPTS equal to the model's"},
            $sformatf("%0d, expected %0d", status.attempts, case_attempts_total));
      check(status.busy >= case_busy_total && status.busy <= case_busy_total + STALL_CYCLES * case_slots,
            {name, ": STAT_BUSY within the model's and its write stalls"},
            $sformatf("%0d, the model's %0d", status.busy, case_busy_total));

      // A single slot is processed with no sample writes, so no stalls
      if (case_slots == 1) begin
        check(status.busy == case_busy_total, {name, ": STAT_BUSY equal to the model's for a slot processed alone"},
              $sformatf("%0d, the model's %0d", status.busy, case_busy_total));
      end
    end
    check(status.abandoned == 0, {name, ": no attempt abandoned"}, $sformatf("%0d", status.abandoned));
    check(status.overruns == 0, {name, ": no slot overrun"}, $sformatf("%0d", status.overruns));
    last_status = status;
  endtask

  status_t last_status;

  task automatic test_case(input string name);
    start_case(name);
    run_case_slots(0, case_slots - 1);
    finish_case(name, 1'b1);
  endtask

  // Message events raise IRQ_STATUS[0] and, once enabled, irq; a write of
  // one clears both.
  task automatic check_message_interrupt(input string name);
    logic [31:0] data;

    apb_read(IRQ_STATUS, data);
    check(data[IRQ_MESSAGE] === 1'b1 && data[2:1] === 2'b00, {name, ": IRQ_STATUS shows message sent only"},
          $sformatf("0x%08x", data));
    repeat (2) @(posedge pclk);
    check(irq === 1'b1, {name, ": irq raised by an enabled event"}, "irq low");
    apb_write(IRQ_STATUS, 32'd1 << IRQ_MESSAGE);
    apb_read(IRQ_STATUS, data);
    check(data === 32'd0, {name, ": IRQ_STATUS cleared by writing one"}, $sformatf("0x%08x", data));
    repeat (2) @(posedge pclk);
    check(irq === 1'b0, {name, ": irq falls after the clear"}, "irq high");
  endtask

  task automatic test_workload();
    int attempt_cycles;
    int limit;
    logic [31:0] data;

    gap_percent = 10;
    apb_read(ID, data);
    search_lanes = data[7:0];
    apb_write(IRQ_ENABLE, 32'd1 << IRQ_MESSAGE);
    test_case("workload");
    check(case_slots >= 2 && expected.size() > 0, "workload: at least two slots with messages",
          $sformatf("%0d slots, %0d messages", case_slots, expected.size()));
    attempt_cycles = last_status.attempts == 0 ? 0 : last_status.busy / last_status.attempts;
    limit = search_lanes == 0 ? 0 : 7200 + 28800 / search_lanes;
    $display("FIGURE attempt_cycles %0d", attempt_cycles);
    $display("FIGURE search_lanes %0d", search_lanes);
    check(attempt_cycles > 0 && attempt_cycles <= limit, "workload: mean attempt within 7,200 + 28,800 / lanes cycles",
          $sformatf("%0d cycles against %0d", attempt_cycles, limit));
    check_message_interrupt("workload");
  endtask

  task automatic test_noise_only();
    start_case("noise_only");
    run_case_slots(0, case_slots - 1);
    finish_case("noise_only", 1'b1);
    check(last_status.attempts == 0, "noise_only: no attempt on a noise-only slot", $sformatf("%0d attempts", last_status.attempts));
    check(received.size() == 0, "noise_only: no message", $sformatf("%0d messages", received.size()));
  endtask

  // A further case in the same run starts from a core reset, so that the
  // status counts from zero again.
  task automatic next_case(input string name);
    core_reset(CORE_RESET_CYCLES);
    test_case(name);
  endtask

  // Failing candidates past the eighth: every offset above the threshold
  // is tried once, in the model's order, and none decodes.
  task automatic test_deep_list();
    next_case("deep_list");
    check(received.size() == 0 && last_status.attempts > 8, "deep_list: more than eight attempts, no message",
          $sformatf("%0d attempts, %0d messages", last_status.attempts, received.size()));
  endtask

  task automatic test_backpressure();
    ready_percent = 30;
    gap_percent = 30;
    test_case("workload");
    check(beats_received == 5 * received.size(), "backpressure: whole messages only",
          $sformatf("%0d beats in %0d messages", beats_received, received.size()));
    test_message_wait();
  endtask

  // A sink that stops keeps the first message of a slot on the port and
  // makes the engine wait with the next pass. A strobe during that wait
  // abandons the waiting attempt, and the held message is still sent.
  localparam int MESSAGE_WAIT_CYCLES = 15000;

  task automatic test_message_wait();
    status_t earlier;
    status_t status;
    logic [31:0] data;

    clear_messages();
    gap_percent = 0;
    ready_percent = 0;
    settle();
    read_status(earlier);
    clear_events();
    apb_write(IRQ_ENABLE, 32'd1 << IRQ_ABANDONED);

    load_slot(0);
    repeat (fill_cycles()) @(posedge clk);
    strobe();
    if (case_messages[0].size() > 0) begin
      expected.push_back(with_slot(case_messages[0][0], slot_number()));
    end
    for (int count = 0; count < slot_cycles(0) && !m_axis_tvalid; count++) begin
      @(posedge clk);
    end
    check(m_axis_tvalid === 1'b1, "message_wait: first message offered to a stopped sink", "m_axis_tvalid low");
    repeat (MESSAGE_WAIT_CYCLES) @(posedge clk);
    strobe();
    repeat (200) @(posedge clk);
    ready_percent = 100;
    wait_messages(2000);
    compare_messages("message_wait");
    settle();
    apb_read(IRQ_STATUS, data);
    check(data[IRQ_ABANDONED] === 1'b1, "message_wait: the waiting pass is abandoned by the strobe", $sformatf("IRQ_STATUS 0x%08x", data));

    strobe();
    settle();
    read_status(status);
    check(status.abandoned == earlier.abandoned + 1, "message_wait: STAT_ABANDONED counts the waiting pass",
          $sformatf("%0d after %0d", status.abandoned, earlier.abandoned));
    check(status.messages == earlier.messages + 1, "message_wait: STAT_MESSAGES counts the held message only",
          $sformatf("%0d after %0d", status.messages, earlier.messages));
  endtask

  task automatic test_repeat();
    test_case("repeat");
    check(received.size() == 1, "repeat: exactly one message from a strong burst and its residual",
          $sformatf("%0d messages", received.size()));
  endtask

  // The threshold lies just above the residual of an exact cancellation,
  // so any error in the replica shows as attempts on the residual.
  task automatic test_residual_count();
    next_case("residual_count");
    check(last_status.attempts == received.size(), "residual_count: one attempt a burst, none on the residuals",
          $sformatf("%0d attempts, %0d messages", last_status.attempts, received.size()));
  endtask

  // A slot half that is not refilled must not be searched again, and a
  // stream that delivers too many words keeps its first 128.
  task automatic test_idle_stream();
    status_t previous;
    status_t status;
    logic [31:0] data;

    start_case("workload");
    apb_write(IRQ_ENABLE, 32'd1 << IRQ_OVERRUN);

    load_slot(0);
    repeat (fill_cycles()) @(posedge clk);
    strobe();
    expect_slot(0, slot_number());

    // Half the streams refilled, stream 0 with ten beats too many
    for (int stream = 0; stream < 4; stream++) begin
      foreach (case_beats[0][stream][index]) begin
        beat_queue[stream].push_back(case_beats[0][stream][index]);
      end
    end
    repeat (10) begin
      beat_queue[0].push_back($urandom);
    end
    repeat (slot_cycles(0)) @(posedge clk);
    check(streams_drained(), "idle_stream: beats delivered", "queues not empty");
    strobe();
    foreach (case_messages[0][index]) begin
      if (case_messages[0][index][146:144] < 3'd4) begin
        expected.push_back(with_slot(case_messages[0][index], slot_number()));
      end
    end

    // Nothing refilled; the status of the strobe that ends this slot's
    // filling covers the slot with half the streams.
    repeat (slot_cycles(0)) @(posedge clk);
    strobe();
    settle();
    read_status(previous);
    check(previous.overruns == 1, "idle_stream: one overrun counted", $sformatf("%0d", previous.overruns));
    apb_read(IRQ_STATUS, data);
    check(data[IRQ_OVERRUN] === 1'b1, "idle_stream: overrun event in IRQ_STATUS", $sformatf("0x%08x", data));
    check(irq === 1'b1, "idle_stream: irq raised by the overrun", "irq low");
    repeat (slot_cycles(0)) @(posedge clk);
    strobe();
    settle();
    read_status(status);
    check(status.attempts == previous.attempts, "idle_stream: no attempt on slots that were not refilled",
          $sformatf("%0d attempts after %0d", status.attempts, previous.attempts));

    repeat (slot_cycles(0)) @(posedge clk);
    strobe();
    wait_messages(20000);
    settle();
    compare_messages("idle_stream");
    read_status(status);
    check(status.attempts == previous.attempts, "idle_stream: still no attempt a slot later",
          $sformatf("%0d attempts after %0d", status.attempts, previous.attempts));
    check(status.messages == expected.size(), "idle_stream: STAT_MESSAGES", $sformatf("%0d", status.messages));
  endtask

  // ABANDONED DECODE
  // The case's slot is processed once to find its header cycle. A second
  // copy gets its strobe in the middle of the decode: that attempt counts,
  // is abandoned without a message, and raises IRQ_STATUS[2]. A third copy
  // must then decode as the first did.
  localparam int DECODE_MARGIN_CYCLES = 1800;

  task automatic test_abandon();
    status_t earlier;
    status_t status;
    logic [31:0] data;
    longint header_delay;
    int count;

    clear_messages();
    apb_write(IRQ_ENABLE, 32'd1 << IRQ_ABANDONED);
    read_status(earlier);

    load_slot(0);
    repeat (fill_cycles()) @(posedge clk);
    strobe();
    expect_slot(0, slot_number());
    wait_messages(slot_cycles(0));
    header_delay = received.size() > 0 ? received_cycle[0] - strobe_cycle : 0;
    check(received.size() == 1 && header_delay > DECODE_MARGIN_CYCLES, "abandon: header of the undisturbed slot",
          $sformatf("%0d messages, header %0d cycles after the strobe", received.size(), header_delay));
    wait_until(strobe_cycle + slot_cycles(0));
    clear_events();

    load_slot(0);
    repeat (fill_cycles()) @(posedge clk);
    strobe();
    count = received.size();
    wait_until(strobe_cycle + header_delay - DECODE_MARGIN_CYCLES);
    strobe();
    repeat (DECODE_MARGIN_CYCLES + 200) @(posedge clk);
    check(received.size() == count, "abandon: no message from the abandoned decode",
          $sformatf("%0d messages after %0d", received.size(), count));
    settle();
    apb_read(IRQ_STATUS, data);
    check(data === 32'd1 << IRQ_ABANDONED, "abandon: IRQ_STATUS shows the abandoned attempt only", $sformatf("0x%08x", data));
    check(irq === 1'b1, "abandon: irq raised by the enabled abandon event", "irq low");
    apb_write(IRQ_STATUS, 32'd1 << IRQ_ABANDONED);
    repeat (2) @(posedge pclk);
    check(irq === 1'b0, "abandon: irq falls after the clear", "irq high");

    // The abandoned attempt shows in the status of the strobe after it.
    strobe();
    settle();
    read_status(status);
    check(status.abandoned == earlier.abandoned + 1, "abandon: STAT_ABANDONED counts the decode cut by the strobe",
          $sformatf("%0d after %0d", status.abandoned, earlier.abandoned));
    check(status.attempts == earlier.attempts + case_attempts_total + 1, "abandon: STAT_ATTEMPTS counts the abandoned decode",
          $sformatf("%0d after %0d", status.attempts, earlier.attempts));
    check(status.messages == earlier.messages + 1, "abandon: STAT_MESSAGES counts the undisturbed slot only",
          $sformatf("%0d after %0d", status.messages, earlier.messages));

    load_slot(0);
    repeat (fill_cycles()) @(posedge clk);
    strobe();
    expect_slot(0, slot_number());
    wait_until(strobe_cycle + slot_cycles(0));
    strobe();
    wait_messages(20000);
    compare_messages("abandon");
  endtask

  // CANCELLATION SWEEP
  // The case's slots take turns. The engine sends a message in the cycle
  // before it starts the cancellation, so each strobe is placed after the
  // message header appears, one cycle later in each slot, until the
  // sweep has covered every cycle of a cancellation. The slot filled
  // meanwhile must decode to the model's message, header included.
  localparam int SWEEP_MARGIN = 4;

  task automatic wait_until(input longint target);
    while (cycle < target - 1) begin
      @(posedge clk);
    end
  endtask

  task automatic test_cancel_sweep();
    int current;
    int next;
    int first_bad;
    int sweep_cycles;
    int headers;
    int missing;
    status_t swept;
    status_t status;

    start_case("cancel_sweep");
    load_slot(0);
    repeat (fill_cycles()) @(posedge clk);
    strobe();
    expect_slot(0, slot_number());
    current = 0;
    missing = 0;
    sweep_cycles = case_slots > 0 ? case_cancel_cycles[0] + SWEEP_MARGIN : 0;
    for (int delay = 0; delay < sweep_cycles; delay++) begin
      next = (current + 1) % case_slots;
      load_slot(next);
      headers = headers_seen;
      for (int count = 0; count < slot_cycles(current) && headers_seen == headers; count++) begin
        @(posedge clk);
      end
      if (headers_seen == headers) begin
        missing++;
        $display("cancel_sweep: no message in the slot before the strobe %0d cycles after its header", delay);
      end
      wait_until(header_cycle + delay);
      strobe();
      expect_slot(next, slot_number());
      current = next;
    end

    // Every swept slot made one attempt. The last slot runs to its end
    // with no sample writes, so its figures are the model's exactly, but
    // for one busy cycle: the strobe that cut the slot before it was a busy
    // cycle and is counted after the capture.
    settle();
    read_status(swept);
    wait_until(strobe_cycle + slot_cycles(current));
    strobe();
    wait_messages(20000);
    compare_messages("cancel_sweep");
    settle();
    read_status(status);
    check(swept.attempts == sweep_cycles && swept.messages == sweep_cycles && swept.abandoned == 0,
          "cancel_sweep: one attempt and one message in each swept slot, none abandoned",
          $sformatf("%0d attempts, %0d messages, %0d abandoned in %0d slots", swept.attempts, swept.messages,
                    swept.abandoned, sweep_cycles));
    check(status.attempts - swept.attempts == case_attempts[current] && status.busy - swept.busy == case_busy[current] + 1,
          "cancel_sweep: the slot after the sweep takes the model's attempts and busy cycles",
          $sformatf("%0d attempts and %0d cycles, the model's %0d and %0d", status.attempts - swept.attempts,
                    status.busy - swept.busy, case_attempts[current], case_busy[current] + 1));
    first_bad = -1;
    for (int index = 0; index < expected.size() && first_bad < 0; index++) begin
      if (index >= received.size() || received[index] !== expected[index]) begin
        first_bad = index;
      end
    end
    check(sweep_cycles > 0 && missing == 0 && first_bad < 0,
          "cancel_sweep: the slot after a strobe in each cycle of a cancellation decodes",
          $sformatf("%0d slots without a message, first bad message %0d", missing, first_bad));
  endtask

  // RESETS
  // In reset the core accepts no sample and offers no message (port
  // monitors). A core reset alone keeps the APB registers, restarts the
  // counters and raises no event. An APB reset alone returns the
  // registers to their reset values, while the core keeps its snapshot
  // until the next strobe.
  task automatic expect_configuration(input string name, input logic [31:0] control, input logic [31:0] threshold,
                                      input logic [31:0] attempt_limit, input logic [31:0] irq_enable);
    apb_expect(CONTROL, control, {name, ": CONTROL"});
    apb_expect(THRESHOLD, threshold, {name, ": THRESHOLD"});
    apb_expect(ATTEMPT_LIMIT, attempt_limit, {name, ": ATTEMPT_LIMIT"});
    apb_expect(LOOP, 32'h0000_0063, {name, ": LOOP"});
    apb_expect(IRQ_ENABLE, irq_enable, {name, ": IRQ_ENABLE"});
  endtask

  task automatic expect_no_event(input string name);
    logic [31:0] data;

    settle();
    apb_read(IRQ_STATUS, data);
    check(data === 32'd0, {name, ": no event raised by the reset"}, $sformatf("IRQ_STATUS 0x%08x", data));
    check(irq === 1'b0, {name, ": irq low"}, "irq high");
  endtask

  task automatic clear_events();
    apb_write(IRQ_STATUS, 32'h7);
  endtask

  function automatic logic [2:0] message_stream(input message_t message);
    return message[146:144];
  endfunction

  task automatic load_streams(input int slot, input logic [7:0] streams);
    for (int stream = 0; stream < 8; stream++) begin
      if (streams[stream]) begin
        foreach (case_beats[slot][stream][index]) begin
          beat_queue[stream].push_back(case_beats[slot][stream][index]);
        end
      end
    end
  endtask

  task automatic expect_streams(input int slot, input logic [7:0] streams);
    foreach (case_messages[slot][index]) begin
      if (streams[message_stream(case_messages[slot][index])]) begin
        expected.push_back(with_slot(case_messages[slot][index], slot_number()));
      end
    end
  endtask

  // Fills the given streams with the case's slot, strobes, and waits for
  // the messages of those streams and the search that follows the last.
  localparam int AFTER_MESSAGE_CYCLES = 3000;

  task automatic process_streams(input int slot, input logic [7:0] streams);
    load_streams(slot, streams);
    repeat (fill_cycles()) @(posedge clk);
    strobe();
    expect_streams(slot, streams);
    for (int count = 0; count < slot_cycles(slot) && received.size() < expected.size(); count++) begin
      @(posedge clk);
    end
    repeat (AFTER_MESSAGE_CYCLES) @(posedge clk);
  endtask

  localparam logic [7:0] ONE_STREAM = 8'b0000_0010;
  localparam logic [7:0] ALL_STREAMS = 8'hFF;

  task automatic expect_counts(input string name, input int slots, input int messages);
    status_t status;

    settle();
    read_status(status);
    check(status.slots == slots, {name, ": STAT_SLOTS"}, $sformatf("%0d, expected %0d", status.slots, slots));
    check(status.messages == messages, {name, ": STAT_MESSAGES"}, $sformatf("%0d, expected %0d", status.messages, messages));
  endtask

  task automatic test_reset_core();
    status_t status;

    start_case("reset");
    apb_write(IRQ_ENABLE, 32'h7);

    // Core reset alone after an odd number of events
    process_streams(0, ONE_STREAM);
    check(received.size() == 1, "reset_core: one message before the reset", $sformatf("%0d", received.size()));
    clear_events();
    core_reset(CORE_RESET_CYCLES);

    // A strobe in the first cycle after the reset ends is counted. Two
    // more slots bring an even number of events.
    repeat (2) @(posedge clk);
    slot_strobe <= 1'b1;
    @(posedge clk);
    slot_strobe <= 1'b0;
    strobes_since_core_reset++;
    expect_no_event("reset_core after one event");
    expect_configuration("reset_core after one event", case_control, {16'd0, case_threshold},
                         {24'd0, case_attempt_limit}, 32'h7);
    process_streams(0, ONE_STREAM);
    process_streams(0, ONE_STREAM);
    strobe();
    expect_counts("reset_core, strobe in the first cycle after the reset", 3, 2);
    clear_events();
    core_reset(CORE_RESET_CYCLES);
    expect_no_event("reset_core after two events");

    // In mid-traffic: the engine works on one slot while the next fills.
    // The next slot is offered from the first cycle after the reset.
    load_streams(0, ALL_STREAMS);
    repeat (fill_cycles()) @(posedge clk);
    strobe();
    load_streams(1, ALL_STREAMS);
    repeat (100 + $urandom_range(100, 0)) @(posedge clk);
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        @(negedge rst_n);
        flush_streams();
        load_streams(0, ALL_STREAMS);
      end
    join
    repeat (fill_cycles()) @(posedge clk);
    strobe();
    expect_streams(0, ALL_STREAMS);
    wait_until(strobe_cycle + slot_cycles(0));
    strobe();
    wait_messages(20000);
    settle();
    compare_messages("reset_core");
    read_status(status);
    check(status.slots == 1 && status.messages == case_messages[0].size() && status.attempts == case_attempts[0]
          && status.busy == case_busy[0] && status.abandoned == 0,
          "reset_core: status counts from the reset, equal to the model's for the slot after it",
          $sformatf("slots %0d messages %0d attempts %0d busy %0d abandoned %0d; the model's %0d, %0d and %0d",
                    status.slots, status.messages, status.attempts, status.busy, status.abandoned,
                    case_messages[0].size(), case_attempts[0], case_busy[0]));
  endtask

  task automatic test_reset_apb();
    status_t status;
    logic [31:0] data;
    int count;

    start_case("reset");
    apb_write(IRQ_ENABLE, 32'h7);

    // APB reset alone after an odd number of events, with the transfers
    // at its end
    process_streams(0, ONE_STREAM);
    check(received.size() == 1, "reset_apb: one message before the reset", $sformatf("%0d", received.size()));
    fork
      apb_reset(APB_RESET_CYCLES);
      apb_first_access("reset_apb");
    join
    expect_configuration("reset_apb after one event", 32'd0, 32'h0000_0800, 32'd44, 32'd0);
    read_status(status);
    check(status == '0, "reset_apb: status registers 0 until the next slot end", "not 0");
    apb_write(IRQ_ENABLE, 32'h7);
    expect_no_event("reset_apb after one event");

    // A reset during the access phase: the write is lost, and a write in
    // the first cycle after the reset is taken.
    fork
      begin
        apb_write(THRESHOLD, 32'h0000_1111);
        check(apb_error === 1'b0, "reset_apb: response of a write cut by the reset as sampled at its setup", "pslverr");
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        #1;
        presetn = 1'b0;
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #($urandom_range(19000, 100) * 0.001);
        presetn = 1'b1;
      end
      apb_first_write("reset_apb");
    join

    // After an even number, with the reset in mid-slot: the slot in
    // process keeps its snapshot and sends its message.
    configure(case_threshold, case_attempt_limit);
    load_streams(0, ONE_STREAM);
    repeat (fill_cycles()) @(posedge clk);
    strobe();
    expect_streams(0, ONE_STREAM);
    repeat (200) @(posedge clk);
    apb_reset(APB_RESET_CYCLES);
    settle();
    for (count = 0; count < slot_cycles(0) && received.size() < expected.size(); count++) begin
      @(posedge clk);
    end
    check(received.size() == expected.size(), "reset_apb: slot in process keeps its configuration", "message missing");
    repeat (AFTER_MESSAGE_CYCLES) @(posedge clk);
    apb_write(IRQ_ENABLE, 32'h7);
    clear_events();
    apb_reset(APB_RESET_CYCLES);
    settle();
    apb_write(IRQ_ENABLE, 32'h7);
    expect_no_event("reset_apb after two events");

    // The reset values reach the core at the next strobe, so the next
    // slot is not processed.
    count = received.size();
    load_streams(0, ALL_STREAMS);
    repeat (fill_cycles()) @(posedge clk);
    strobe();
    wait_until(strobe_cycle + slot_cycles(0));
    check(received.size() == count, "reset_apb: reset configuration taken at the strobe", "message sent while disabled");

    // A strobe during an APB reset: the snapshot waits for the reset's
    // end and brings the reset values.
    load_streams(0, ALL_STREAMS);
    repeat (fill_cycles()) @(posedge clk);
    fork
      apb_reset(APB_RESET_CYCLES + 8);
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        strobe();
      end
    join
    settle();
    wait_until(strobe_cycle + slot_cycles(0));
    check(received.size() == count, "reset_apb: strobe in an APB reset takes the reset configuration", "message sent while disabled");

    // Transfers go on after the resets.
    configure(case_threshold, case_attempt_limit);
    load_streams(0, ALL_STREAMS);
    repeat (fill_cycles()) @(posedge clk);
    strobe();
    expect_streams(0, ALL_STREAMS);
    wait_until(strobe_cycle + slot_cycles(0));
    strobe();
    wait_messages(20000);
    settle();
    compare_messages("reset_apb");
    read_status(status);
    check(status.slots == strobes_since_core_reset - 1, "reset_apb: status transfers continue after the resets",
          $sformatf("STAT_SLOTS %0d after %0d strobes", status.slots, strobes_since_core_reset));
    apb_read(IRQ_STATUS, data);
    check(data === 32'd1 << IRQ_MESSAGE, "reset_apb: message events only after the resets", $sformatf("0x%08x", data));
  endtask

  // A reset in each cycle of the configuration snapshot and the status
  // transfer that follow a strobe: core alone, APB alone, both together,
  // each from a random point of its clock. Every time, the next slot must
  // decode with the configuration that the registers hold.
  localparam int TRANSFER_CYCLES = 26;

  task automatic test_reset_transfer();
    int failures [3];
    logic [31:0] data;
    string kinds [3];

    kinds = '{"core reset", "APB reset", "both resets"};
    failures = '{0, 0, 0};
    start_case("reset");
    for (int delay = 0; delay < TRANSFER_CYCLES; delay++) begin
      for (int kind = 0; kind < 3; kind++) begin
        if (kind != 0 && delay % 2 != 0) begin
          continue;
        end
        load_streams(0, ONE_STREAM);
        repeat (fill_cycles()) @(posedge clk);
        strobe();
        repeat (delay) @(posedge clk);
        fork
          if (kind != 1) begin
            core_reset(CORE_RESET_CYCLES);
          end
          if (kind != 0) begin
            apb_reset(APB_RESET_CYCLES);
          end
        join
        settle();
        apb_read(IRQ_STATUS, data);
        if (data !== 32'd0) begin
          failures[kind]++;
          $display("reset_transfer: %s %0d cycles after a strobe raised IRQ_STATUS 0x%08x", kinds[kind], delay, data);
        end
        if (kind != 0) begin
          configure(case_threshold, case_attempt_limit);
        end
        flush_streams();
        process_streams(0, ONE_STREAM);
        if (received.size() != expected.size()) begin
          failures[kind]++;
          $display("reset_transfer: %s %0d cycles after a strobe: %0d messages, expected %0d",
                   kinds[kind], delay, received.size(), expected.size());
          while (received.size() < expected.size()) begin
            void'(expected.pop_back());
          end
        end
        clear_events();
      end
    end
    for (int kind = 0; kind < 3; kind++) begin
      check(failures[kind] == 0, {"reset_transfer: ", kinds[kind], " in each cycle of a transfer"},
            $sformatf("%0d failures", failures[kind]));
    end
    compare_messages("reset_transfer");
  endtask

  // EDITED SLOTS
  // Sample i of a stream's slot sits in bits 16(i % 2) + 15 : 16(i % 2) of
  // beat i / 2, with I in the low byte.
  typedef logic [31:0] beats_t [$];

  function automatic logic [15:0] get_sample(input beats_t beats, input int index);
    return beats[index / 2][16 * (index % 2) +: 16];
  endfunction

  task automatic put_sample(ref beats_t beats, input int index, input logic [15:0] sample);
    beats[index / 2][16 * (index % 2) +: 16] = sample;
  endtask

  // A sixteenth of an 8-bit value, rounded
  function automatic logic [7:0] sixteenth(input logic [7:0] value);
    logic signed [9:0] rounded;

    rounded = (10'(signed'(value)) + 10'sd8) >>> 4;
    return rounded[7:0];
  endfunction

  task automatic send_beats(input int stream, input beats_t beats);
    foreach (beats[index]) begin
      beat_queue[stream].push_back(beats[index]);
    end
  endtask

  function automatic message_t with_stream(input message_t message, input int stream);
    message_t result;

    result = message;
    result[146:144] = stream[2:0];
    return result;
  endfunction

  task automatic wait_message(input int count, input int cycles);
    for (int index = 0; index < cycles && received.size() < count; index++) begin
      @(posedge clk);
    end
  endtask

  // LLR BUFFERS
  // The decoder reads odd attempts of a stream from one LLR buffer and even
  // attempts from the other. The case's burst is sent with its data symbols
  // and their noise at a sixteenth of their amplitude, which leaves its LLRs
  // near 2 instead of 22 to 45, so that a wrong LLR bit changes the decode.
  // Only the rounding of the samples lowers its signal-to-noise ratio. It is
  // decoded once as the first attempt of its stream, and once behind a copy
  // of its own training at offset 0. That decoy has the burst's metric, goes
  // first as the lower offset and fails, so the burst is the second attempt.
  // Both decodes must give the burst's message bits and the same header.
  task automatic test_llr_buffers();
    message_t burst;
    message_t first;
    message_t second;
    int       stream;
    int       offset;
    beats_t   faint;
    beats_t   decoy;
    status_t  start;
    status_t  middle;
    status_t  status;

    clear_messages();
    burst = case_messages[0][0];
    stream = burst[146:144];
    offset = burst[143:136];
    check(offset >= 64, "llr_buffers: the burst leaves room for the decoy's training",
          $sformatf("offset %0d", offset));
    faint = case_beats[0][stream];
    for (int index = offset + 64; index < 512; index++) begin
      logic [15:0] sample;

      sample = get_sample(faint, index);
      put_sample(faint, index, {sixteenth(sample[15:8]), sixteenth(sample[7:0])});
    end
    decoy = faint;
    for (int index = 0; index < 64; index++) begin
      put_sample(decoy, index, get_sample(faint, offset + index));
    end

    // First attempt, one attempt allowed
    apb_write(THRESHOLD, {16'd0, case_threshold});
    apb_write(ATTEMPT_LIMIT, 32'd1);
    strobe();
    settle();
    read_status(start);
    send_beats(stream, faint);
    repeat (fill_cycles()) @(posedge clk);
    strobe();

    // Behind the decoy, two attempts allowed. The write waits for the
    // strobe's snapshot, which it would otherwise join.
    send_beats(stream, decoy);
    settle();
    apb_write(ATTEMPT_LIMIT, 32'd2);
    wait_message(1, slot_cycles(0));
    wait_until(strobe_cycle + slot_cycles(0));
    strobe();
    settle();
    read_status(middle);
    apb_write(ATTEMPT_LIMIT, {24'd0, case_attempt_limit});
    wait_message(2, 2 * slot_cycles(0));
    wait_until(strobe_cycle + 2 * slot_cycles(0));
    strobe();
    settle();
    read_status(status);

    first = received.size() > 0 ? received[0] : '0;
    second = received.size() > 1 ? received[1] : '0;
    check(received.size() == 2, "llr_buffers: one message from each slot", $sformatf("%0d messages", received.size()));
    check(first[127:0] === burst[127:0] && first[146:136] === burst[146:136],
          "llr_buffers: first attempt gives the burst's message bits, stream and offset",
          $sformatf("received %h, the case's %h", first, burst));
    check(second[127:0] === burst[127:0] && second[151:128] === first[151:128],
          "llr_buffers: second attempt, from the other buffer, gives the same message",
          $sformatf("received %h, first %h", second, first));
    check(middle.attempts - start.attempts == 1 && status.attempts - middle.attempts == 2,
          "llr_buffers: one attempt alone, two behind the decoy",
          $sformatf("%0d and %0d attempts", middle.attempts - start.attempts, status.attempts - middle.attempts));
  endtask

  // CUT CANCELLATION
  // A strobe that cuts a cancellation short leaves every later slot as its
  // samples arrive. The case's burst is sent on stream 1, and a strobe 60 or
  // 61 cycles after its header cuts its cancellation, where reads and
  // writes alternate, so that one of the two cuts falls on a write. The
  // slot after it is empty, so that nothing runs in it, and the next one,
  // in the same half as the cut slot, holds the burst on stream 0 and zeros
  // on stream 1. With a threshold of 1 and two attempts a stream, stream 0
  // makes two attempts, the burst and the strongest offset of its residual,
  // whose noise lies far above 1. The zero stream makes none, because zero
  // samples give a metric of 0.
  localparam int CUT_DELAYS [2] = '{60, 61};

  task automatic test_cut_cancellation();
    status_t earlier;
    status_t status;
    beats_t  zeros;
    int      headers;

    clear_messages();
    zeros = {};
    repeat (256) begin
      zeros.push_back(32'd0);
    end
    foreach (CUT_DELAYS[index]) begin
      configure(case_threshold, case_attempt_limit);
      send_beats(1, case_beats[0][0]);
      repeat (fill_cycles()) @(posedge clk);
      strobe();
      expected.push_back(with_slot(with_stream(case_messages[0][0], 1), slot_number()));
      headers = headers_seen;
      for (int count = 0; count < slot_cycles(0) && headers_seen == headers; count++) begin
        @(posedge clk);
      end
      wait_until(header_cycle + CUT_DELAYS[index]);
      strobe();

      send_beats(0, case_beats[0][0]);
      send_beats(1, zeros);
      apb_write(THRESHOLD, 32'd1);
      apb_write(ATTEMPT_LIMIT, 32'd2);
      repeat (fill_cycles()) @(posedge clk);
      strobe();
      expected.push_back(with_slot(case_messages[0][0], slot_number()));
      settle();
      read_status(earlier);
      configure(case_threshold, case_attempt_limit);
      wait_until(strobe_cycle + slot_cycles(0) + 8000);
      strobe();
      settle();
      read_status(status);
      check(status.attempts - earlier.attempts == 2 && status.messages - earlier.messages == 1,
            $sformatf("cut_cancellation: strobe %0d cycles after the header leaves the slot after next unchanged",
                      CUT_DELAYS[index]),
            $sformatf("%0d attempts and %0d messages, expected 2 and 1", status.attempts - earlier.attempts,
                      status.messages - earlier.messages));
    end
    wait_messages(2000);
    compare_messages("cut_cancellation");
  endtask

  // OVERRUN COUNT
  // Streams that send 257 beats in a slot count one overrun each. Full slots
  // of eight and one slot of fewer streams bring STAT_OVERRUNS to 65,535,
  // where the low half of the core's counter is full, and one more full
  // slot carries into the high half. The engine is disabled throughout.
  // Flooded streams change at a falling edge, clear of the driver's edge.
  task automatic test_overrun_count();
    status_t earlier;
    status_t status;
    int      full_slots;
    int      partial;

    apb_write(CONTROL, 32'd0);
    strobe();
    repeat (40) @(posedge clk);
    strobe();
    settle();
    read_status(earlier);
    full_slots = (65535 - earlier.overruns) / 8;
    partial = (65535 - earlier.overruns) % 8;

    for (int slot = 0; slot < full_slots + 2; slot++) begin
      @(negedge clk);
      flood = (slot == full_slots) ? ~(8'hFF << partial) : 8'hFF;
      @(posedge clk);
      slot_strobe <= 1'b1;
      @(posedge clk);
      slot_strobe <= 1'b0;
      strobes_since_core_reset++;
      repeat (255) @(posedge clk);
    end
    @(negedge clk);
    flood = '0;
    strobe();
    repeat (40) @(posedge clk);
    strobe();
    settle();
    read_status(status);
    check(status.overruns == 32'd65543, "overrun_count: STAT_OVERRUNS counts one overrun a stream and slot past 65,535",
          $sformatf("%0d after %0d", status.overruns, earlier.overruns));
  endtask

  // APB RESPONSE IN RESET
  // Outside a transfer, PRDATA and PSLVERR are 0 from the first pclk edge of
  // an APB reset until the next setup phase. A write to ID leaves both
  // non-zero ahead of the reset.
  task automatic test_response_in_reset();
    int samples;
    int errors;

    samples = 0;
    errors = 0;
    apb_write(ID, 32'd0);
    check(apb_error === 1'b1 && apb_rdata === ID_VALUE, "reset_apb: write to ID answers PSLVERR and the ID",
          $sformatf("pslverr %b, PRDATA 0x%08x", apb_error, apb_rdata));
    fork
      apb_reset(APB_RESET_CYCLES);
      begin
        @(negedge presetn);
        @(posedge pclk);
        while (!presetn) begin
          @(negedge pclk);
          samples++;
          errors += (apb_prdata !== 32'd0 || apb_pslverr !== 1'b0);
        end
        repeat (4) begin
          @(negedge pclk);
          samples++;
          errors += (apb_prdata !== 32'd0 || apb_pslverr !== 1'b0);
        end
      end
    join
    check(samples > APB_RESET_CYCLES && errors == 0, "reset_apb: PRDATA and PSLVERR 0 in an APB reset and until the next transfer",
          $sformatf("%0d of %0d pclk cycles not 0", errors, samples));
  endtask

  // RUNS
  task automatic test_registers();
    logic [31:0] data;

    apb_read(ID, data);
    search_lanes = data[7:0];
    check(data[31:8] === ID_VALUE[31:8] && apb_error === 1'b0,
          $sformatf("ID reads 0x4153 and version 0x%02x", ID_VALUE[15:8]), $sformatf("0x%08x", data));
    check(search_lanes >= 12 && search_lanes <= 24, "ID lane count within 12 to 24", $sformatf("%0d", search_lanes));
    check(data === ID_VALUE, $sformatf("ID reads 0x%08x", ID_VALUE), $sformatf("0x%08x", data));
    apb_expect(CONTROL, 32'd0, "CONTROL resets to 0");
    apb_expect(THRESHOLD, 32'h0000_0800, "THRESHOLD resets to 0x0800");
    apb_expect(ATTEMPT_LIMIT, 32'd44, "ATTEMPT_LIMIT resets to 44");
    apb_expect(LOOP, 32'h0000_0063, "LOOP resets to gains 3 and 6");
    apb_expect(IRQ_STATUS, 32'd0, "IRQ_STATUS resets to 0");
    apb_expect(IRQ_ENABLE, 32'd0, "IRQ_ENABLE resets to 0");

    apb_write(CONTROL, 32'hFFFF_FFFF);
    check(apb_error === 1'b0, "CONTROL write accepted", "pslverr");
    apb_expect(CONTROL, 32'd1, "CONTROL keeps bit 0 only");
    apb_write(CONTROL, 32'hFFFF_FFFE);
    apb_expect(CONTROL, 32'd0, "CONTROL clears bit 0");
    apb_write(THRESHOLD, 32'hA5A5_1234);
    apb_expect(THRESHOLD, 32'h0000_1234, "THRESHOLD keeps bits 15:0");
    apb_write(THRESHOLD, 32'h0000_EDCB);
    apb_expect(THRESHOLD, 32'h0000_EDCB, "THRESHOLD takes every bit");
    apb_write(ATTEMPT_LIMIT, 32'hFFFF_FF5A);
    apb_expect(ATTEMPT_LIMIT, 32'h0000_005A, "ATTEMPT_LIMIT keeps bits 7:0");
    apb_write(LOOP, 32'hFFFF_FFFF);
    apb_expect(LOOP, 32'h0000_0077, "LOOP keeps both gain selects, reserved field reads 0");
    apb_write(LOOP, 32'h0000_1F25);
    apb_expect(LOOP, 32'h0000_0025, "LOOP ignores the data-symbol field");
    apb_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_expect(IRQ_ENABLE, 32'h0000_0007, "IRQ_ENABLE keeps bits 2:0");
    apb_write(IRQ_ENABLE, 32'h0000_0002);
    apb_expect(IRQ_ENABLE, 32'h0000_0002, "IRQ_ENABLE write");

    apb_write(IRQ_STATUS, 32'hFFFF_FFFF);
    check(apb_error === 1'b0, "IRQ_STATUS write of ones accepted", "pslverr");
    apb_expect(IRQ_STATUS, 32'd0, "IRQ_STATUS not set by a write");

    // Read-only registers: writes are ignored with an error.
    foreach (READ_ONLY[index]) begin
      logic [31:0] previous;

      apb_read(READ_ONLY[index], previous);
      apb_write(READ_ONLY[index], ~previous);
      check(apb_error === 1'b1, $sformatf("write to read-only 0x%03x gives pslverr", READ_ONLY[index]), "no pslverr");
      apb_read(READ_ONLY[index], data);
      check(data === previous, $sformatf("write to read-only 0x%03x ignored", READ_ONLY[index]),
            $sformatf("0x%08x became 0x%08x", previous, data));
    end

    // Unmapped addresses: reads return 0 with an error, writes change nothing.
    foreach (UNMAPPED[index]) begin
      apb_write(UNMAPPED[index], 32'hFFFF_FFFF);
      check(apb_error === 1'b1, $sformatf("write to unmapped 0x%03x gives pslverr", UNMAPPED[index]), "no pslverr");
      apb_read(UNMAPPED[index], data);
      check(data === 32'd0 && apb_error === 1'b1, $sformatf("read of unmapped 0x%03x gives 0 and pslverr", UNMAPPED[index]),
            $sformatf("0x%08x pslverr %b", data, apb_error));
    end
    apb_expect(CONTROL, 32'd0, "CONTROL unchanged by unmapped writes");
    apb_expect(THRESHOLD, 32'h0000_EDCB, "THRESHOLD unchanged by unmapped writes");
    apb_expect(ATTEMPT_LIMIT, 32'h0000_005A, "ATTEMPT_LIMIT unchanged by unmapped writes");
    apb_expect(LOOP, 32'h0000_0025, "LOOP unchanged by unmapped writes");
    apb_expect(IRQ_ENABLE, 32'h0000_0002, "IRQ_ENABLE unchanged by unmapped writes");
    check(irq === 1'b0, "irq low with no event", "irq high");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 8.333;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "registers";
    end
    void'($urandom(seed));
    pclk_start_ns = $urandom_range(19000, 0) * 0.001;
    $display("test %s seed %0d clk %.3f ns", test_name, seed, clk_period_ns);

    power_up();

    case (test_name)
      "registers": begin
        test_registers();
      end
      "workload": begin
        test_workload();
      end
      "collision_r3": begin
        test_case(test_name);
        next_case("loop_clamp");
        next_case("weak_decode");
      end
      "edge_offset": begin
        test_case(test_name);
        test_abandon();
        test_llr_buffers();
      end
      "repeat": begin
        test_repeat();
        test_residual_count();
      end
      "noise_only": begin
        test_noise_only();
        test_deep_list();
      end
      "backpressure": begin
        test_backpressure();
      end
      "idle_stream": begin
        test_idle_stream();
        test_overrun_count();
      end
      "cancel_sweep": begin
        test_cancel_sweep();
        test_cut_cancellation();
      end
      "reset_core": begin
        test_reset_core();
      end
      "reset_apb": begin
        test_reset_apb();
        test_response_in_reset();
      end
      "reset_transfer": begin
        test_reset_transfer();
      end
      default: begin
        check(1'b0, "test name", {"no test called ", test_name});
      end
    endcase
    finish_run();
  end

  // WATCHDOG
  longint watchdog_cycles = 4_000_000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    $display("FAIL watchdog: no verdict after %0d cycles", watchdog_cycles);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
