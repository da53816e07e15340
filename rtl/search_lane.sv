// One lane of the differential training correlation.
module search_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               beat_valid,
  input  logic signed [14:0] sum,
  input  logic signed [14:0] difference,
  input  logic        [4:0]  tap_in,
  output logic        [4:0]  tap_out,
  output logic               finished,
  output logic signed [18:0] result_real,
  output logic signed [18:0] result_imag
);

  logic               active;
  logic               negate;
  logic               swap;
  logic               first;
  logic               last;
  logic signed [18:0] operand_real;
  logic signed [18:0] operand_imag;
  logic               subtract_real;
  logic               subtract_imag;
  logic signed [18:0] base_real;
  logic signed [18:0] base_imag;

  assign active = tap_in[0];
  assign negate = tap_in[1];
  assign swap   = tap_in[2];
  assign first  = tap_in[3];
  assign last   = tap_in[4];

  // TAP SHIFT
  // The tap moves on with the beat that used it, so the next lane sees it
  // together with the following sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_out  <= '0;
      finished <= 1'b0;
    end else if (flush) begin
      tap_out  <= '0;
      finished <= 1'b0;
    end else begin
      if (beat_valid) begin
        tap_out <= tap_in;
      end
      finished <= beat_valid & active & last;
    end
  end

  // ROTATION BY THE WEIGHT
  assign operand_real  = swap ? 19'(sum) : 19'(difference);
  assign operand_imag  = swap ? 19'(difference) : 19'(sum);
  assign subtract_real = negate;
  assign subtract_imag = negate ^ swap;

  // ACCUMULATE
  assign base_real = first ? '0 : result_real;
  assign base_imag = first ? '0 : result_imag;

  always_ff @(posedge clk) begin
    if (beat_valid & active) begin
      result_real <= subtract_real ? base_real - operand_real : base_real + operand_real;
      result_imag <= subtract_imag ? base_imag - operand_imag : base_imag + operand_imag;
    end
  end

endmodule
