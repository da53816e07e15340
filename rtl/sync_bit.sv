// Two-stage synchronizer for one level or toggle.
module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset on purpose: the stages keep following the input while their
  // own domain is in reset, so the end of a reset raises no edge.
  logic meta;
  logic sync;

  always_ff @(posedge clk) begin
    meta <= d;
    sync <= meta;
  end

  assign q = sync;

endmodule
