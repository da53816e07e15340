// Turbo encoder giving the coded dibit of one data symbol a step.
module turbo_encoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         advance,
  input  logic [143:0] info_bits,
  output logic [1:0]   dibit
);

endmodule
