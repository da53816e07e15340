// Two-port 256x16 extrinsic memory: port A reads, port B writes.
module sram_2p_256x16 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_select,
  input  logic [7:0]  read_address,
  output logic [15:0] rdata,
  input  logic        write_select,
  input  logic [7:0]  write_address,
  input  logic [15:0] wdata
);

  logic [15:0] macro_dout;

  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_select & ~test_mode),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_address),
    .A_DIN       (16'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (16'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (clk),
    .B_MEN       (write_select & ~test_mode),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (16'hffff),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

  // Read data register, placed at the macro pins. It loads every cycle,
  // so no logic stands in front of it, and it still holds the last read
  // because the macro keeps its output until the next read.
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

endmodule
