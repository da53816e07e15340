// One lane of the differential training correlation.
module search_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               beat_valid,
  input  logic signed [14:0] sum,
  input  logic signed [14:0] difference,
  input  logic        [4:0]  tap_in,
  output logic        [4:0]  tap_out,
  output logic               finished,
  output logic signed [18:0] result_real,
  output logic signed [18:0] result_imag
);

endmodule
