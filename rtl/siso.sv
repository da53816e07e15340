// Max-log-MAP datapath of one half-iteration with sliding windows of 64 steps.
module siso (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        abort,

  input  logic        constituent,
  input  logic        apriori_enable,
  input  logic        first_iteration,
  input  logic        decision_enable,

  input  logic        forward_valid,
  input  logic [7:0]  forward_step,
  input  logic [31:0] llr_rdata,
  input  logic [15:0] apriori_rdata,

  input  logic        backward_valid,
  input  logic        backward_first,
  input  logic [7:0]  backward_step,
  input  logic [7:0]  backward_index,

  output logic        extrinsic_write,
  output logic [7:0]  extrinsic_address,
  output logic [15:0] extrinsic_wdata,
  output logic        decision_write,
  output logic [7:0]  decision_index,
  output logic        decision_bit
);

endmodule
