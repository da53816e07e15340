// Re-encodes, remodulates and subtracts a decoded burst from its slot.
module canceller (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic         abort,
  output logic         done,
  input  logic [2:0]   stream,
  input  logic         half,
  input  logic [7:0]   offset,
  input  logic [7:0]   amplitude,
  input  logic [15:0]  phase,
  input  logic [15:0]  freq,
  input  logic [143:0] info_bits,

  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [2:0]   req_stream,
  output logic         req_half,
  output logic [7:0]   req_word,
  output logic [63:0]  req_wdata,
  input  logic         rsp_valid,
  input  logic [63:0]  rsp_data
);

endmodule
