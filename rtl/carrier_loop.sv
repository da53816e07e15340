// Derotator and two-cycle decision-directed phase loop of the demodulator.
module carrier_loop (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load,
  input  logic [15:0] initial_phase,
  input  logic [15:0] freq,
  input  logic        track,
  input  logic        issue,
  input  logic [15:0] sample,
  input  logic        update,
  input  logic        known,
  input  logic [1:0]  known_dibit,
  input  logic [2:0]  exponent,
  input  logic [2:0]  kp_select,
  input  logic [2:0]  ki_select,

  output logic [17:0] y_i,
  output logic [17:0] y_q,
  output logic [15:0] phase,
  output logic [16:0] correction,
  output logic [15:0] integrator
);

endmodule
