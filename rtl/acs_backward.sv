// Backward add-compare-select over the eight states, one trellis step a cycle.
module acs_backward (
  input  logic        clk,
  input  logic        enable,
  input  logic        window_first,
  input  logic [95:0] initial_metric,
  input  logic [9:0]  branch_systematic,
  input  logic [7:0]  branch_parity,
  input  logic [10:0] branch_sum,
  output logic [95:0] source_metric,
  output logic [95:0] metric
);

  // Branch metrics indexed by {u, p}
  logic [11:0] branch [4];

  assign branch[0] = {branch_sum[10], branch_sum};
  assign branch[1] = {{2{branch_systematic[9]}}, branch_systematic};
  assign branch[2] = {{4{branch_parity[7]}}, branch_parity};
  assign branch[3] = 12'd0;

  // A window starts from its initial metrics without a load cycle
  assign source_metric = window_first ? initial_metric : metric;

  // ADD COMPARE SELECT
  for (genvar s = 0; s < 8; s++) begin : g_state
    localparam int A1 = (s >> 2) & 1;
    localparam int A2 = (s >> 1) & 1;
    localparam int A3 = s & 1;
    localparam int FEEDBACK = A2 ^ A3;
    localparam int TO0 = (FEEDBACK << 2) | (A1 << 1) | A2;
    localparam int TO1 = TO0 ^ 4;
    localparam int BRANCH0 = FEEDBACK ^ A1 ^ A3;
    localparam int BRANCH1 = 2 | (BRANCH0 ^ 1);

    logic [11:0] candidate0;
    logic [11:0] candidate1;
    logic [11:0] difference;

    assign candidate0 = source_metric[12 * TO0 +: 12] + branch[BRANCH0];
    assign candidate1 = source_metric[12 * TO1 +: 12] + branch[BRANCH1];
    assign difference = candidate0 - candidate1;

    always_ff @(posedge clk) begin
      if (enable) begin
        metric[12 * s +: 12] <= difference[11] ? candidate1 : candidate0;
      end
    end
  end

endmodule
