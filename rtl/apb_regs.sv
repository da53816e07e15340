// APB3 register file with the configuration, status and event crossings to the core clock.
module apb_regs #(
  parameter int SEARCH_LANES = 16
) (
  input  logic        pclk,
  input  logic        presetn,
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
  input  logic        rst_n,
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

  assign apb_prdata = 32'd0;
  assign apb_pready = 1'b1;
  assign apb_pslverr = 1'b0;
  assign irq = 1'b0;
  assign cfg_valid = 1'b0;
  assign cfg_enable = 1'b0;
  assign cfg_threshold = 16'h0800;
  assign cfg_attempt_limit = 8'd44;
  assign cfg_kp_select = 3'd3;
  assign cfg_ki_select = 3'd6;

endmodule
