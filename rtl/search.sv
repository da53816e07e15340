// Training search over the 145 burst offsets of one stream and slot half.
module search #(
  parameter int SEARCH_LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        abort,
  input  logic [2:0]  stream,
  input  logic        half,
  input  logic        clear_tried,
  input  logic [15:0] threshold,
  input  logic        cand_pop,
  output logic        done,
  output logic [3:0]  cand_count,
  output logic [7:0]  cand_offset,
  output logic [15:0] cand_freq,
  output logic [15:0] cand_metric,

  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [2:0]  req_stream,
  output logic        req_half,
  output logic [7:0]  req_word,
  output logic [63:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [63:0] rsp_data
);

endmodule
