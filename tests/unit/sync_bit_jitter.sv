// Synchronizer model for unit tests: a change close before a clock edge is taken at that edge or the next.
`timescale 1ps / 1ps

module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  // A change within this time before an edge may be taken one edge late.
  // It covers metastability and the spread of crossing path delays, which
  // the constraints bound to one clk period.
  localparam realtime APERTURE = 8333;

  logic    meta;
  logic    sync;
  realtime last_change = 0;

  always @(d) begin
    last_change = $realtime;
  end

  always @(posedge clk) begin
    if ($realtime - last_change < APERTURE && $urandom_range(0, 1) == 1) begin
      meta <= meta;
    end else begin
      meta <= d;
    end
    sync <= meta;
  end

  assign q = sync;

endmodule
