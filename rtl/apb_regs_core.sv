// Core-clock half of apb_regs: snapshot requests, status capture and event toggles.
module apb_regs_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         presetn,              // APB reset, crossed here
  input  logic         strobe,
  input  logic [2:0]   event_pulse,          // abandoned, overrun, message sent
  input  logic [191:0] counters,
  output logic         cfg_valid,
  output logic [30:0]  cfg_snapshot,

  output logic         core_running,         // core out of reset, crossed to pclk
  output logic         cfg_request,
  input  logic         cfg_acknowledge,
  input  logic [30:0]  cfg_holding,
  output logic         status_request,
  input  logic         status_acknowledge,
  output logic [191:0] status_holding,
  output logic [2:0]   event_toggle
);

  // ki 6, kp 3, attempt limit 44, threshold 0x0800, disabled
  localparam logic [30:0] CONFIG_RESET = {3'd6, 3'd3, 8'd44, 16'h0800, 1'b0};

  // APB RESET AND ACKNOWLEDGE RECEPTION
  logic       apb_reset_released;
  logic       apb_in_reset;
  logic [1:0] acknowledge_sync;
  logic [1:0] acknowledge_delayed;
  logic [1:0] acknowledge_reference;
  logic [1:0] acknowledge_edge;

  sync_bit u_sync_apb_reset (
    .clk (clk),
    .d   (presetn),
    .q   (apb_reset_released)
  );

  sync_bit u_sync_cfg_acknowledge (
    .clk (clk),
    .d   (cfg_acknowledge),
    .q   (acknowledge_sync[0])
  );

  sync_bit u_sync_status_acknowledge (
    .clk (clk),
    .d   (status_acknowledge),
    .q   (acknowledge_sync[1])
  );

  // One stage more than the reset-state path, so an acknowledge moved by an
  // APB reset never arrives before the reset itself is seen. No reset: the
  // stages follow the APB side in every state.
  always_ff @(posedge clk) begin
    acknowledge_delayed <= acknowledge_sync;
    acknowledge_reference <= acknowledge_delayed;
  end

  assign apb_in_reset = ~apb_reset_released;
  assign acknowledge_edge = (acknowledge_delayed ^ acknowledge_reference) & {2{apb_reset_released}};

  // CORE RESET STATE
  // A flop of its own, on the free clock, so that the reset net itself
  // feeds no synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // CLOCK GATE
  logic       unit_enable;
  logic       gated_clk;
  logic       cfg_wanted;
  logic       cfg_outstanding;
  logic       status_wanted;
  logic       status_outstanding;
  logic [2:0] event_pending;
  logic [2:0] event_spacing_busy;

  assign unit_enable = strobe
                     | (|event_pulse)
                     | (|event_pending)
                     | (|event_spacing_busy)
                     | cfg_wanted
                     | cfg_outstanding
                     | cfg_valid
                     | status_wanted
                     | status_outstanding;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // CONFIGURATION SNAPSHOT
  logic cfg_issue;
  logic cfg_accept;
  logic cfg_withdraw;

  assign cfg_issue = cfg_wanted & ~cfg_outstanding & apb_reset_released;
  assign cfg_accept = cfg_outstanding & acknowledge_edge[0];
  assign cfg_withdraw = cfg_outstanding & apb_in_reset;

  // cfg_wanted leaves reset set, so the core reloads its configuration as
  // soon as both sides are out of reset.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_request <= 1'b0;
      cfg_outstanding <= 1'b0;
      cfg_wanted <= 1'b1;
      cfg_valid <= 1'b0;
      cfg_snapshot <= CONFIG_RESET;
    end else begin
      cfg_request <= cfg_request ^ cfg_issue;
      cfg_outstanding <= cfg_issue | (cfg_outstanding & ~cfg_accept & ~cfg_withdraw);
      cfg_wanted <= strobe | cfg_withdraw | (cfg_wanted & ~cfg_issue);
      cfg_valid <= cfg_accept;
      if (cfg_accept) begin
        cfg_snapshot <= cfg_holding;
      end
    end
  end

  // STATUS TRANSFER
  logic status_capture;
  logic status_issue;
  logic status_accept;
  logic status_withdraw;

  assign status_capture = strobe & ~status_outstanding;
  assign status_issue = status_wanted & ~status_outstanding & apb_reset_released;
  assign status_accept = status_outstanding & acknowledge_edge[1];
  assign status_withdraw = status_outstanding & apb_in_reset;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
      status_outstanding <= 1'b0;
      status_wanted <= 1'b0;
    end else begin
      status_request <= status_request ^ status_issue;
      status_outstanding <= status_issue | (status_outstanding & ~status_accept & ~status_withdraw);
      status_wanted <= status_capture | status_withdraw | (status_wanted & ~status_issue);
    end
  end

  // Held while a transfer is outstanding, so the APB side reads a stable
  // value. A strobe in that time skips one update.
  always_ff @(posedge gated_clk) begin
    if (status_capture) begin
      status_holding <= counters;
    end
  end

  // EVENT TOGGLES
  // Toggles of one kind are kept 4 cycles apart, longer than a pclk period,
  // so two of them can never cancel before the APB side samples them.
  logic [2:0]      event_send;
  logic [2:0][1:0] event_spacing;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      event_spacing_busy[i] = |event_spacing[i];
      event_send[i] = event_pending[i] & ~event_spacing_busy[i];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pending <= 3'b000;
      event_toggle <= 3'b000;
      event_spacing <= '0;
    end else begin
      event_pending <= event_pulse | (event_pending & ~event_send);
      event_toggle <= event_toggle ^ event_send;
      for (int i = 0; i < 3; i++) begin
        if (event_send[i]) begin
          event_spacing[i] <= 2'd3;
        end else if (event_spacing_busy[i]) begin
          event_spacing[i] <= event_spacing[i] - 2'd1;
        end
      end
    end
  end

endmodule
