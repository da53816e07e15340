// Single-port 512x64 slot buffer with its read-data register.
module sram_512x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic [63:0] macro_dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (select & ~test_mode),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Read data register, placed at the macro pins. The macro's output
  // changes only after a read, so the register loads in the cycle after
  // one and holds otherwise. That enable becomes a clock gate, which
  // leaves no logic in front of the data.
  logic read_done;

  always_ff @(posedge clk) begin
    read_done <= select & ~write & ~test_mode;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata <= macro_dout;
    end
  end

endmodule
