// Burst replica of two samples a cycle from the estimates and the dibits.
module remodulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic        advance,
  input  logic [15:0] phase,
  input  logic [15:0] freq,
  input  logic [7:0]  amplitude,
  input  logic [7:0]  offset,
  output logic        dibit_take,
  input  logic [1:0]  dibit,
  output logic        replica_valid,
  output logic [71:0] replica
);

endmodule
