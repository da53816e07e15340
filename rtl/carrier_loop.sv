// Derotator and two-cycle decision-directed phase loop of the demodulator.
module carrier_loop (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load,
  input  logic [15:0] initial_phase,
  input  logic [15:0] freq,
  input  logic        track,
  input  logic        issue,
  input  logic [15:0] sample,
  input  logic        update,
  input  logic        known,
  input  logic [1:0]  known_dibit,
  input  logic [2:0]  exponent,
  input  logic [3:0]  proportional_select,
  input  logic [3:0]  integral_select,

  output logic [17:0] y_i,
  output logic [17:0] y_q,
  output logic [16:0] correction
);

  logic [15:0] phi;
  logic [15:0] integrator;
  logic [15:0] phi_ahead;       // phi + f + pi/4 + w, added in the first cycle
  logic [15:0] step;

  assign step = freq + 16'd8192;

  // QUADRANT TURN
  logic signed [8:0] sample_i;
  logic signed [8:0] sample_q;
  logic signed [8:0] turned_i;
  logic signed [8:0] turned_q;

  assign sample_i = {sample[7], sample[7:0]};
  assign sample_q = {sample[15], sample[15:8]};

  always_comb begin
    case (phi[15:14])
      2'd0: begin
        turned_i = sample_i;
        turned_q = sample_q;
      end
      2'd1: begin
        turned_i = sample_q;
        turned_q = -sample_i;
      end
      2'd2: begin
        turned_i = -sample_i;
        turned_q = -sample_q;
      end
      default: begin
        turned_i = -sample_q;
        turned_q = sample_i;
      end
    endcase
  end

  // OCTANT TABLE
  logic [5:0] address;
  logic [7:0] table_cosine;
  logic [7:0] table_sine;
  logic signed [8:0] cosine;
  logic signed [8:0] sine;

  assign address = phi[12:7] ^ {6{phi[13]}};

  octant_table u_table (
    .address (address),
    .cosine  (table_cosine),
    .sine    (table_sine)
  );

  assign cosine = phi[13] ? {1'b0, table_sine} : {1'b0, table_cosine};
  assign sine   = phi[13] ? {1'b0, table_cosine} : {1'b0, table_sine};

  // FIRST CYCLE: DEROTATION
  logic signed [17:0] rotated_i;
  logic signed [17:0] rotated_q;

  assign rotated_i = turned_i * cosine + turned_q * sine;
  assign rotated_q = turned_q * cosine - turned_i * sine;

  always_ff @(posedge clk) begin
    if (issue) begin
      y_i <= rotated_i;
      y_q <= rotated_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      phi_ahead <= phi + step + integrator;
    end
  end

  // SECOND CYCLE: DECISION AND PHASE ERROR
  // e = a yQ - b yI as one add of selected operands. A negated operand is
  // its ones' complement and the carry in is 1 when b is +1, which gives
  // u, v, ~v or ~u exactly as the loop is specified.
  logic [1:0]         dibit;
  logic signed [18:0] operand_q;
  logic signed [18:0] operand_i;
  logic signed [18:0] error;

  assign dibit     = known ? known_dibit : {y_i[17], y_q[17]};
  assign operand_q = {19{dibit[1]}} ^ {y_q[17], y_q};
  assign operand_i = {19{!dibit[0]}} ^ {y_i[17], y_i};
  assign error     = operand_q + operand_i + {18'd0, !dibit[0]};

  // GAINS AND CLAMP
  // The shift runs on the unclamped error while the clamp is detected, and
  // a clamped error takes the shifted limits, to keep the clamp mux out of
  // the path into phi.
  logic [7:0]         keep_mask;
  logic               overflow;
  logic [4:0]         proportional_shift;
  logic [4:0]         integral_shift;
  logic signed [23:0] proportional_scaled;
  logic signed [23:0] integral_scaled;
  logic signed [23:0] proportional_full;
  logic signed [23:0] integral_full;
  logic signed [23:0] high_limit;
  logic signed [23:0] low_limit;
  logic signed [23:0] proportional_high;
  logic signed [23:0] proportional_low;
  logic signed [23:0] integral_high;
  logic signed [23:0] integral_low;
  logic [15:0]        proportional;
  logic [15:0]        integral;

  assign keep_mask           = ~((8'd1 << exponent) - 8'd1);
  assign overflow            = |((error[17:10] ^ {8{error[18]}}) & keep_mask);
  assign proportional_shift  = {2'd0, exponent} + {1'b0, proportional_select};
  assign integral_shift      = {2'd0, exponent} + {1'b0, integral_select};
  assign proportional_scaled = {{2{error[18]}}, error, 3'd0};
  assign integral_scaled     = {{3{error[18]}}, error, 2'd0};
  assign proportional_full   = proportional_scaled >>> proportional_shift;
  assign integral_full       = integral_scaled >>> integral_shift;

  assign high_limit        = (24'sd1024 <<< exponent) - 24'sd1;
  assign low_limit         = -(24'sd1024 <<< exponent);
  assign proportional_high = (high_limit <<< 3) >>> proportional_shift;
  assign proportional_low  = (low_limit <<< 3) >>> proportional_shift;
  assign integral_high     = (high_limit <<< 2) >>> integral_shift;
  assign integral_low      = (low_limit <<< 2) >>> integral_shift;

  always_comb begin
    if (!overflow) begin
      proportional = proportional_full[15:0];
      integral     = integral_full[15:0];
    end else if (error[18]) begin
      proportional = proportional_low[15:0];
      integral     = integral_low[15:0];
    end else begin
      proportional = proportional_high[15:0];
      integral     = integral_high[15:0];
    end
  end

  // PHASE AND INTEGRATOR
  // integral holds the integral term with one more fraction bit. The
  // integrator takes it halved with that bit as carry in, which rounds the
  // term to nearest without an incrementer in the loop.
  logic [15:0] integral_half;

  assign integral_half = {integral[15], integral[15:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phi        <= 16'd0;
      integrator <= 16'd0;
    end else if (load) begin
      phi        <= initial_phase;
      integrator <= 16'd0;
    end else if (update) begin
      phi        <= phi_ahead + proportional;
      integrator <= integrator + integral_half + {15'd0, integral[0]};
    end else if (issue && !track) begin
      phi        <= phi + step;
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      correction <= {integrator[15], integrator} + {proportional[15], proportional};
    end
  end

endmodule
