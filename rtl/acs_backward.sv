// Backward add-compare-select over the eight states, one trellis step a cycle.
module acs_backward (
  input  logic        clk,
  input  logic        enable,
  input  logic        window_first,
  input  logic [95:0] initial_metric,
  input  logic [9:0]  branch_systematic,
  input  logic [7:0]  branch_parity,
  input  logic [10:0] branch_sum,
  output logic [95:0] source_metric,
  output logic [95:0] metric
);

endmodule
