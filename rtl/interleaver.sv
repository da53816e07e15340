// QPP interleaver address generator, pi(k) = (17 k + 108 k^2) mod 144, one index a step.
module interleaver (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       advance,
  output logic [7:0] index,
  output logic [7:0] permuted
);

  // The increment pi(k+1) - pi(k) alternates between 125 (even k) and 53 (odd k)
  logic [8:0] sum;
  logic [8:0] wrapped;

  assign sum     = {1'b0, permuted} + (index[0] ? 9'd53 : 9'd125);
  assign wrapped = sum - 9'd144;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index    <= 8'd0;
      permuted <= 8'd0;
    end else if (start) begin
      index    <= 8'd0;
      permuted <= 8'd0;
    end else if (advance) begin
      index    <= index + 8'd1;
      permuted <= wrapped[8] ? sum[7:0] : wrapped[7:0];
    end
  end

endmodule
