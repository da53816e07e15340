// Branch inputs of one window, 64 entries of 18 bits with a registered read.
module branch_store (
  input  logic        clk,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [17:0] write_data,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [17:0] read_data
);

endmodule
