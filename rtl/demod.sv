// Training estimate, decision-directed carrier loop and LLR writes for one candidate.
module demod (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        abort,
  output logic        done,
  input  logic [2:0]  stream,
  input  logic        half,
  input  logic        llr_select,
  input  logic [7:0]  offset,
  input  logic [15:0] freq,
  input  logic [2:0]  kp_select,
  input  logic [2:0]  ki_select,

  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [2:0]  req_stream,
  output logic        req_half,
  output logic [7:0]  req_word,
  output logic [63:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [63:0] rsp_data,

  output logic        llr_write,
  output logic        llr_buffer,
  output logic [7:0]  llr_address,
  output logic [31:0] llr_wdata,
  output logic [31:0] llr_wmask,

  output logic [7:0]  est_amplitude,
  output logic [15:0] est_phase,
  output logic [15:0] est_freq
);

endmodule
