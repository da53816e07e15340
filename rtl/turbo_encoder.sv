// Turbo encoder giving the coded dibit of one data symbol a step.
module turbo_encoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         advance,
  input  logic [143:0] info_bits,
  output logic [1:0]   dibit
);

  logic [7:0] step;
  logic [7:0] permuted;
  logic [2:0] state_first;
  logic [2:0] state_second;

  interleaver u_interleaver (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .advance  (advance),
    .index    (step),
    .permuted (permuted)
  );

  // CONSTITUENT INPUTS
  logic tail_first;
  logic tail_second;
  logic input_first;
  logic input_second;

  assign tail_first   = (step >= 8'd144) && (step < 8'd147);
  assign tail_second  = (step >= 8'd147);
  assign input_first  = tail_first ? (state_first[1] ^ state_first[0]) : info_bits[8'd143 - step];
  assign input_second = tail_second ? (state_second[1] ^ state_second[0]) : info_bits[8'd143 - permuted];

  // FEEDBACK 1 + D^2 + D^3, PARITY 1 + D + D^3
  logic feedback_first;
  logic feedback_second;
  logic parity_first;
  logic parity_second;

  assign feedback_first  = input_first ^ state_first[1] ^ state_first[0];
  assign feedback_second = input_second ^ state_second[1] ^ state_second[0];
  assign parity_first    = feedback_first ^ state_first[2] ^ state_first[0];
  assign parity_second   = feedback_second ^ state_second[2] ^ state_second[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_first  <= 3'd0;
      state_second <= 3'd0;
    end else if (start) begin
      state_first  <= 3'd0;
      state_second <= 3'd0;
    end else if (advance) begin
      if (!tail_second) begin
        state_first <= {feedback_first, state_first[2:1]};
      end
      if (!tail_first) begin
        state_second <= {feedback_second, state_second[2:1]};
      end
    end
  end

  // DIBIT OF THE STEP
  always_comb begin
    if (tail_second) begin
      dibit = {input_second, parity_second};
    end else if (tail_first || !step[0]) begin
      dibit = {input_first, parity_first};
    end else begin
      dibit = {input_first, parity_second};
    end
  end

endmodule
