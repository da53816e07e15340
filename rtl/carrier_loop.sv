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
  input  logic [2:0]  kp_select,
  input  logic [2:0]  ki_select,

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
  logic signed [18:0] difference;
  logic signed [18:0] sum;
  logic [1:0]         dibit;
  logic signed [18:0] error;

  assign difference = $signed({y_q[17], y_q}) - $signed({y_i[17], y_i});
  assign sum        = $signed({y_q[17], y_q}) + $signed({y_i[17], y_i});
  assign dibit      = known ? known_dibit : {y_i[17], y_q[17]};

  // Ones' complement negation keeps an incrementer out of the loop
  always_comb begin
    case (dibit)
      2'd0:    error = difference;
      2'd1:    error = sum;
      2'd2:    error = ~sum;
      default: error = ~difference;
    endcase
  end

  // CLAMP TO THE AMPLITUDE RANGE
  logic [9:0]         keep_mask;
  logic               overflow;
  logic signed [16:0] limit;
  logic signed [16:0] clamped;

  assign keep_mask = ~((10'd1 << exponent) - 10'd1);
  assign overflow  = |((error[17:8] ^ {10{error[18]}}) & keep_mask);
  assign limit     = error[18] ? -(17'sd256 <<< exponent) : (17'sd256 <<< exponent) - 17'sd1;
  assign clamped   = overflow ? limit : error[16:0];

  // GAINS
  logic [3:0]         proportional_shift;
  logic [3:0]         integral_shift;
  logic signed [21:0] scaled;
  logic signed [21:0] proportional_full;
  logic signed [21:0] integral_full;
  logic [15:0]        proportional;
  logic [15:0]        integral;

  assign proportional_shift = {1'b0, exponent} + {1'b0, kp_select};
  assign integral_shift     = {1'b0, exponent} + {1'b0, ki_select};
  assign scaled             = {clamped, 5'd0};
  assign proportional_full  = scaled >>> proportional_shift;
  assign integral_full      = scaled >>> integral_shift;
  assign proportional       = proportional_full[15:0];
  assign integral           = integral_full[15:0];

  // PHASE AND INTEGRATOR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phi        <= 16'd0;
      integrator <= 16'd0;
    end else if (load) begin
      phi        <= initial_phase;
      integrator <= 16'd0;
    end else if (update) begin
      phi        <= phi_ahead + proportional;
      integrator <= integrator + integral;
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
