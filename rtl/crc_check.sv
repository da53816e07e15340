// Decision register and CRC-16/CCITT check, eight bits a cycle.
module crc_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         abort,
  input  logic         bit_write,
  input  logic [7:0]   bit_index,
  input  logic         bit_value,
  input  logic         start,
  output logic         done,
  output logic         pass,
  output logic [143:0] info_bits
);

endmodule
