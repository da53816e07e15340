// APB3 register file with the configuration, status and event crossings to the core clock.
module apb_regs #(
  parameter int SEARCH_LANES = 16
) (
  input  logic        pclk,
  input  logic        presetn,               // synchronized APB reset
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        clk,
  input  logic        rst_n,                 // synchronized core reset
  input  logic        scan_en,
  input  logic        strobe,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [15:0] cfg_threshold,
  output logic [7:0]  cfg_attempt_limit,
  output logic [2:0]  cfg_kp_select,
  output logic [2:0]  cfg_ki_select,
  input  logic        event_message,
  input  logic        event_overrun,
  input  logic        event_abandoned,
  input  logic [31:0] count_messages,
  input  logic [31:0] count_attempts,
  input  logic [31:0] count_abandoned,
  input  logic [31:0] count_overruns,
  input  logic [31:0] count_busy,
  input  logic [31:0] count_slots
);

  localparam logic [31:0] ID_VALUE = {16'h4153, 8'h01, 8'(SEARCH_LANES)};

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_THRESHOLD = 10'h002;
  localparam logic [9:0] ADDRESS_ATTEMPT_LIMIT = 10'h003;
  localparam logic [9:0] ADDRESS_LOOP = 10'h004;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h005;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h006;
  localparam logic [9:0] ADDRESS_STAT_MESSAGES = 10'h008;
  localparam logic [9:0] ADDRESS_STAT_ATTEMPTS = 10'h009;
  localparam logic [9:0] ADDRESS_STAT_ABANDONED = 10'h00a;
  localparam logic [9:0] ADDRESS_STAT_OVERRUNS = 10'h00b;
  localparam logic [9:0] ADDRESS_STAT_BUSY = 10'h00c;
  localparam logic [9:0] ADDRESS_STAT_SLOTS = 10'h00d;

  // Write selects, one a writable register
  localparam int SELECT_CONTROL = 0;
  localparam int SELECT_THRESHOLD = 1;
  localparam int SELECT_ATTEMPT_LIMIT = 2;
  localparam int SELECT_LOOP = 3;
  localparam int SELECT_IRQ_STATUS = 4;
  localparam int SELECT_IRQ_ENABLE = 5;

  logic         cfg_request;
  logic         cfg_acknowledge;
  logic [30:0]  cfg_holding;
  logic         status_request;
  logic         status_acknowledge;
  logic [191:0] status_holding;
  logic [2:0]   event_toggle;
  logic [30:0]  cfg_snapshot;
  logic         core_running;

  assign apb_pready = 1'b1;

  // CORE SIDE
  apb_regs_core u_core_side (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .presetn            (presetn),
    .strobe             (strobe),
    .event_pulse        ({event_abandoned, event_overrun, event_message}),
    .counters           ({count_slots, count_busy, count_overruns, count_abandoned, count_attempts, count_messages}),
    .cfg_valid          (cfg_valid),
    .cfg_snapshot       (cfg_snapshot),
    .core_running       (core_running),
    .cfg_request        (cfg_request),
    .cfg_acknowledge    (cfg_acknowledge),
    .cfg_holding        (cfg_holding),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_holding     (status_holding),
    .event_toggle       (event_toggle)
  );

  assign cfg_enable = cfg_snapshot[0];
  assign cfg_threshold = cfg_snapshot[16:1];
  assign cfg_attempt_limit = cfg_snapshot[24:17];
  assign cfg_kp_select = cfg_snapshot[27:25];
  assign cfg_ki_select = cfg_snapshot[30:28];

  // CORE RESET AND TOGGLE RECEPTION
  // Toggle order: config request, status request, message sent, overrun,
  // attempt abandoned.
  logic       core_reset_released;
  logic [4:0] toggle_sync;
  logic [4:0] toggle_delayed;
  logic [4:0] toggle_reference;
  logic [4:0] toggle_edge;

  sync_bit u_sync_core_reset (
    .clk (pclk),
    .d   (core_running),
    .q   (core_reset_released)
  );

  sync_bit u_sync_cfg_request (
    .clk (pclk),
    .d   (cfg_request),
    .q   (toggle_sync[0])
  );

  sync_bit u_sync_status_request (
    .clk (pclk),
    .d   (status_request),
    .q   (toggle_sync[1])
  );

  sync_bit u_sync_event_message (
    .clk (pclk),
    .d   (event_toggle[0]),
    .q   (toggle_sync[2])
  );

  sync_bit u_sync_event_overrun (
    .clk (pclk),
    .d   (event_toggle[1]),
    .q   (toggle_sync[3])
  );

  sync_bit u_sync_event_abandoned (
    .clk (pclk),
    .d   (event_toggle[2]),
    .q   (toggle_sync[4])
  );

  // One stage more than the reset-state path, so a toggle cleared by a core
  // reset never arrives before the reset itself is seen. No reset: the
  // stages follow the core side in every state.
  always_ff @(posedge pclk) begin
    toggle_delayed <= toggle_sync;
    toggle_reference <= toggle_delayed;
  end

  assign toggle_edge = (toggle_delayed ^ toggle_reference) & {5{presetn & core_reset_released}};

  // CLOCK GATE
  logic unit_enable;
  logic gated_clk;
  logic cfg_copied;

  assign unit_enable = apb_psel | ~presetn | cfg_copied | (|toggle_edge);

  clock_gate u_clock_gate (
    .clk       (pclk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // APB DECODE
  logic [9:0]       word_address;
  logic             setup_phase;
  logic             mapped;
  logic             read_only;
  logic [31:0]      read_data;
  logic             access_error;
  logic [5:0]       write_decode;
  logic [5:0]       write_select;
  logic [5:0]       write_strobe;

  logic             control_enable;
  logic [15:0]      threshold;
  logic [7:0]       attempt_limit;
  logic [2:0]       kp_select;
  logic [2:0]       ki_select;
  logic [2:0]       irq_status;
  logic [2:0]       irq_enable;
  logic [5:0][31:0] statistics;

  assign word_address = apb_paddr[11:2];
  assign setup_phase = apb_psel & ~apb_penable;

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    read_data = 32'd0;
    write_decode = 6'd0;
    case (word_address)
      ADDRESS_ID: begin
        read_only = 1'b1;
        read_data = ID_VALUE;
      end
      ADDRESS_CONTROL: begin
        read_data = {31'd0, control_enable};
        write_decode[SELECT_CONTROL] = 1'b1;
      end
      ADDRESS_THRESHOLD: begin
        read_data = {16'd0, threshold};
        write_decode[SELECT_THRESHOLD] = 1'b1;
      end
      ADDRESS_ATTEMPT_LIMIT: begin
        read_data = {24'd0, attempt_limit};
        write_decode[SELECT_ATTEMPT_LIMIT] = 1'b1;
      end
      ADDRESS_LOOP: begin
        read_data = {25'd0, ki_select, 1'b0, kp_select};
        write_decode[SELECT_LOOP] = 1'b1;
      end
      ADDRESS_IRQ_STATUS: begin
        read_data = {29'd0, irq_status};
        write_decode[SELECT_IRQ_STATUS] = 1'b1;
      end
      ADDRESS_IRQ_ENABLE: begin
        read_data = {29'd0, irq_enable};
        write_decode[SELECT_IRQ_ENABLE] = 1'b1;
      end
      ADDRESS_STAT_MESSAGES: begin
        read_only = 1'b1;
        read_data = statistics[0];
      end
      ADDRESS_STAT_ATTEMPTS: begin
        read_only = 1'b1;
        read_data = statistics[1];
      end
      ADDRESS_STAT_ABANDONED: begin
        read_only = 1'b1;
        read_data = statistics[2];
      end
      ADDRESS_STAT_OVERRUNS: begin
        read_only = 1'b1;
        read_data = statistics[3];
      end
      ADDRESS_STAT_BUSY: begin
        read_only = 1'b1;
        read_data = statistics[4];
      end
      ADDRESS_STAT_SLOTS: begin
        read_only = 1'b1;
        read_data = statistics[5];
      end
      default: begin
        mapped = 1'b0;
      end
    endcase

    // Byte addresses that are not word aligned are unmapped
    if (apb_paddr[1:0] != 2'b00) begin
      mapped = 1'b0;
      read_data = 32'd0;
      write_decode = 6'd0;
    end
  end

  assign access_error = ~mapped | (apb_pwrite & read_only);

  // APB RESPONSE
  // Read data and the response are registered at the end of the setup
  // phase, so they are valid through the access phase. A transfer whose
  // setup phase is sampled in reset gets PSLVERR and has no effect.
  always_ff @(posedge gated_clk) begin
    if (setup_phase) begin
      apb_prdata <= presetn ? read_data : 32'd0;
      apb_pslverr <= ~presetn | access_error;
      write_select <= (presetn & apb_pwrite) ? write_decode : 6'd0;
    end else begin
      if (!presetn) begin
        apb_prdata <= 32'd0;
        apb_pslverr <= 1'b0;
      end
      write_select <= 6'd0;
    end
  end

  assign write_strobe = write_select & {6{apb_psel & apb_penable & presetn}};

  // CONFIGURATION REGISTERS
  // Cleared synchronously, so the holding register below never copies a
  // half-cleared value when presetn falls.
  always_ff @(posedge gated_clk) begin
    if (!presetn) begin
      control_enable <= 1'b0;
      threshold <= 16'h0800;
      attempt_limit <= 8'd44;
      kp_select <= 3'd3;
      ki_select <= 3'd6;
    end else begin
      if (write_strobe[SELECT_CONTROL]) begin
        control_enable <= apb_pwdata[0];
      end
      if (write_strobe[SELECT_THRESHOLD]) begin
        threshold <= apb_pwdata[15:0];
      end
      if (write_strobe[SELECT_ATTEMPT_LIMIT]) begin
        attempt_limit <= apb_pwdata[7:0];
      end
      if (write_strobe[SELECT_LOOP]) begin
        kp_select <= apb_pwdata[2:0];
        ki_select <= apb_pwdata[6:4];
      end
    end
  end

  // CONFIGURATION SNAPSHOT
  // The copy is taken at the request edge and acknowledged one edge later,
  // only if presetn is still high, so an APB reset that starts during the
  // copy withholds the acknowledge of a possibly torn value.
  logic cfg_copy;

  assign cfg_copy = toggle_edge[0];

  always_ff @(posedge gated_clk) begin
    if (cfg_copy) begin
      cfg_holding <= {ki_select, kp_select, attempt_limit, threshold, control_enable};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!presetn) begin
      cfg_copied <= 1'b0;
      cfg_acknowledge <= 1'b0;
    end else begin
      cfg_copied <= cfg_copy;
      cfg_acknowledge <= cfg_acknowledge ^ cfg_copied;
    end
  end

  // STATUS
  logic status_load;

  assign status_load = toggle_edge[1];

  always_ff @(posedge gated_clk) begin
    if (!presetn) begin
      statistics <= '0;
      status_acknowledge <= 1'b0;
    end else begin
      if (status_load) begin
        statistics <= status_holding;
      end
      status_acknowledge <= status_acknowledge ^ status_load;
    end
  end

  // INTERRUPT
  // An event and a write of 1 to the same IRQ_STATUS bit in one cycle leave
  // the bit set.
  logic [2:0] irq_status_next;
  logic [2:0] irq_enable_next;
  logic [2:0] irq_clear;

  assign irq_clear = write_strobe[SELECT_IRQ_STATUS] ? apb_pwdata[2:0] : 3'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | toggle_edge[4:2];
  assign irq_enable_next = write_strobe[SELECT_IRQ_ENABLE] ? apb_pwdata[2:0] : irq_enable;

  always_ff @(posedge gated_clk) begin
    if (!presetn) begin
      irq_status <= 3'd0;
      irq_enable <= 3'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

endmodule
