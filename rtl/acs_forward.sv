// Forward add-compare-select over the eight states, one trellis step a cycle.
module acs_forward (
  input  logic        clk,
  input  logic        load,
  input  logic        capture,
  input  logic [95:0] capture_metric,
  input  logic        enable,
  input  logic [9:0]  branch_systematic,
  input  logic [7:0]  branch_parity,
  input  logic [10:0] branch_sum,
  output logic [95:0] metric
);

  // Branch metrics indexed by {u, p}
  logic [11:0] branch [4];

  assign branch[0] = {branch_sum[10], branch_sum};
  assign branch[1] = {{2{branch_systematic[9]}}, branch_systematic};
  assign branch[2] = {{4{branch_parity[7]}}, branch_parity};
  assign branch[3] = 12'd0;

  // ADD COMPARE SELECT
  for (genvar s = 0; s < 8; s++) begin : g_state
    localparam int A0 = (s >> 2) & 1;
    localparam int A1 = (s >> 1) & 1;
    localparam int A2 = s & 1;
    localparam int FROM0 = (A1 << 2) | (A2 << 1);
    localparam int FROM1 = FROM0 | 1;
    localparam int BRANCH0 = ((A0 ^ A2) << 1) | (A0 ^ A1);
    localparam int BRANCH1 = BRANCH0 ^ 3;

    logic [11:0] candidate0;
    logic [11:0] candidate1;
    logic [11:0] difference;

    assign candidate0 = metric[12 * FROM0 +: 12] + branch[BRANCH0];
    assign candidate1 = metric[12 * FROM1 +: 12] + branch[BRANCH1];
    assign difference = candidate0 - candidate1;

    // Metrics wrap modulo 4096, so bit 11 of the difference orders them
    always_ff @(posedge clk) begin
      if (load) begin
        metric[12 * s +: 12] <= (s == 0) ? 12'd0 : -12'd255;
      end else if (capture) begin
        metric[12 * s +: 12] <= capture_metric[12 * s +: 12];
      end else if (enable) begin
        metric[12 * s +: 12] <= difference[11] ? candidate1 : candidate0;
      end
    end
  end

endmodule
