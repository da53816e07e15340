// Turbo decoder sequencer: eight iterations, extrinsic memory, addresses and CRC.
module turbo_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         start,
  input  logic         abort,
  output logic         done,
  output logic         crc_pass,
  output logic [143:0] info_bits,

  output logic         llr_read,
  output logic [7:0]   llr_address,
  input  logic [31:0]  llr_rdata
);

endmodule
