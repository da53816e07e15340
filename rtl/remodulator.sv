// Burst replica of two samples a cycle from the estimates and the dibits.
module remodulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic        advance,
  input  logic [15:0] phase,
  input  logic [15:0] freq,
  input  logic [7:0]  amplitude,
  input  logic [7:0]  offset,
  output logic        dibit_take,
  input  logic [1:0]  dibit,
  input  logic        replica_take,
  output logic        replica_valid,
  output logic [71:0] replica
);

  localparam logic [63:0] TRAINING = 64'hE2A539C46D1BF087;
  localparam int LAST_SAMPLE = 367;

  // QUADRANT INDEX OF A SYMBOL: 2 b1 + (b0 xor b1)
  function automatic logic [1:0] quadrant(input logic [1:0] bits);
    quadrant = {bits[0], bits[1] ^ bits[0]};
  endfunction

  function automatic logic [1:0] training_quadrant(input logic signed [9:0] symbol);
    logic [5:0] position;
    position = 6'(symbol[4:0]) << 1;
    if (symbol < 0 || symbol > 10'sd31) begin
      training_quadrant = 2'd0;
    end else begin
      training_quadrant = quadrant({TRAINING[6'd63 - position], TRAINING[6'd62 - position]});
    end
  endfunction

  logic        move;
  logic        more;
  logic        stage1_valid;
  logic        stage2_valid;
  logic        fill_upper;

  assign move = !replica_valid || replica_take;

  // PAIR STATE
  logic [16:0]        theta_first;      // 2 phi0 + i f, half-LSB resolution
  logic [16:0]        theta_second;
  logic [16:0]        theta_step;
  logic signed [9:0]  sample_index;     // burst index of the pair's first sample
  logic signed [9:0]  next_symbol;      // symbol whose dibit enters next
  logic [2:0]         symbol_turn;      // pair's base symbol mod 8
  logic               odd_first;
  logic [1:0]         quadrant_now;
  logic [1:0]         quadrant_next;
  logic [7:0]         amplitude_full;
  logic [7:0]         amplitude_near;
  logic [7:0]         amplitude_far;
  logic [7:0]         amplitude_last;
  logic [7:0]         pairs_left;

  logic [1:0]         offset_low;
  logic [16:0]        freq_wide;
  logic [16:0]        offset_freq;
  logic [16:0]        theta_start;
  logic [16:0]        second_freq;
  logic [16:0]        second_start;
  logic signed [9:0]  index_start;
  logic signed [9:0]  symbol_start;
  logic [16:0]        near_product;
  logic [15:0]        far_product;

  assign offset_low   = offset[1:0];
  assign freq_wide    = {freq[15], freq};
  assign offset_freq  = (offset_low[1] ? {freq_wide[15:0], 1'b0} : 17'd0) + (offset_low[0] ? freq_wide : 17'd0);
  assign theta_start  = {phase, 1'b0} - offset_freq;
  assign second_freq  = offset_low[1] ? (offset_low[0] ? {freq_wide[15:0], 1'b0} : freq_wide) : (offset_low[0] ? 17'd0 : -freq_wide);
  assign second_start = {phase, 1'b0} - second_freq;
  assign index_start  = -$signed({8'd0, offset_low});
  assign symbol_start = index_start >>> 1;
  assign near_product = {9'd0, amplitude} * 17'd473 + 17'd256;
  assign far_product  = {8'd0, amplitude} * 16'd196 + 16'd256;

  // Training or data dibit of the symbol that enters the window next
  logic       data_symbol;
  logic [1:0] entering;

  assign data_symbol = (next_symbol >= 10'sd32) && (next_symbol < 10'sd182);
  assign entering    = data_symbol ? quadrant(dibit) : training_quadrant(next_symbol);
  assign dibit_take  = advance && move && more && data_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      more <= 1'b0;
    end else if (load) begin
      more <= 1'b1;
    end else if (advance && move && more && (pairs_left == 8'd1)) begin
      more <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      theta_first    <= theta_start;
      theta_second   <= second_start;
      theta_step     <= {freq, 1'b0};
      sample_index   <= index_start;
      next_symbol    <= symbol_start + 10'sd2;
      symbol_turn    <= symbol_start[2:0];
      odd_first      <= offset[0];
      quadrant_now   <= training_quadrant(symbol_start);
      quadrant_next  <= training_quadrant(symbol_start + 10'sd1);
      amplitude_full <= amplitude;
      amplitude_near <= near_product[16:9];
      amplitude_far  <= {1'b0, far_product[15:9]};
      amplitude_last <= 8'((9'(amplitude) + 9'd1) >> 1);
      pairs_left     <= (offset_low == 2'd0) ? 8'd184 : 8'd186;
    end else if (advance && move && more) begin
      theta_first   <= theta_first + theta_step;
      theta_second  <= theta_second + theta_step;
      sample_index  <= sample_index + 10'sd2;
      next_symbol   <= next_symbol + 10'sd1;
      symbol_turn   <= symbol_turn + 3'd1;
      quadrant_now  <= quadrant_next;
      quadrant_next <= entering;
      pairs_left    <= pairs_left - 8'd1;
    end
  end

  // SAMPLE PHASES AND AMPLITUDES
  // The symbol turn n pi/4 + (2 q + 1) pi/4 and the off-time half turn
  // are whole multiples of 4096, so they add to the top four bits only.
  logic [1:0]         turn;
  logic [3:0]         symbol_angle_now;
  logic [3:0]         symbol_angle_next;
  logic [3:0]         half_angle;
  logic [7:0]         off_time_amplitude;
  logic signed [9:0]  index_second;
  logic               inside_first;
  logic               inside_second;
  logic [3:0]         angle_first;
  logic [3:0]         angle_second;
  logic [7:0]         magnitude_first;
  logic [7:0]         magnitude_second;

  assign turn               = quadrant_next - quadrant_now;
  assign symbol_angle_now   = {symbol_turn + {quadrant_now, 1'b0} + 3'd1, 1'b0};
  assign symbol_angle_next  = {symbol_turn + {quadrant_next, 1'b0} + 3'd2, 1'b0};
  assign off_time_amplitude = (turn == 2'd0 || turn == 2'd3) ? amplitude_near : amplitude_far;
  assign index_second       = sample_index + 10'sd1;
  assign inside_first       = (sample_index >= 10'sd0) && (sample_index <= 10'(LAST_SAMPLE));
  assign inside_second      = (index_second >= 10'sd0) && (index_second <= 10'(LAST_SAMPLE));

  always_comb begin
    case (turn)
      2'd0:    half_angle = 4'd1;
      2'd1:    half_angle = 4'd3;
      2'd2:    half_angle = 4'd13;
      default: half_angle = 4'd15;
    endcase
  end

  always_comb begin
    if (odd_first) begin
      angle_first      = symbol_angle_now + half_angle;
      magnitude_first  = !inside_first ? 8'd0 : off_time_amplitude;
      angle_second     = symbol_angle_next;
      magnitude_second = inside_second ? amplitude_full : 8'd0;
      if (sample_index == 10'(LAST_SAMPLE)) begin
        angle_first     = symbol_angle_now;
        magnitude_first = amplitude_last;
      end
    end else begin
      angle_first      = symbol_angle_now;
      magnitude_first  = inside_first ? amplitude_full : 8'd0;
      angle_second     = symbol_angle_now + half_angle;
      magnitude_second = !inside_second ? 8'd0 : off_time_amplitude;
      if (index_second == 10'(LAST_SAMPLE)) begin
        angle_second     = symbol_angle_now;
        magnitude_second = amplitude_last;
      end
    end
  end

  // STAGE 1: PHASES
  logic [15:0] phase_first;
  logic [15:0] phase_second;
  logic [7:0]  stage1_magnitude_first;
  logic [7:0]  stage1_magnitude_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else if (load) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else if (move) begin
      stage1_valid <= advance && more;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      phase_first             <= theta_first[16:1] + {angle_first, 12'd0};
      phase_second            <= theta_second[16:1] + {angle_second, 12'd0};
      stage1_magnitude_first  <= magnitude_first;
      stage1_magnitude_second <= magnitude_second;
    end
  end

  // STAGE 2: PHASORS
  logic signed [8:0] cosine_first;
  logic signed [8:0] sine_first;
  logic signed [8:0] cosine_second;
  logic signed [8:0] sine_second;
  logic [7:0]        stage2_magnitude_first;
  logic [7:0]        stage2_magnitude_second;
  logic signed [8:0] phasor_cosine_first;
  logic signed [8:0] phasor_sine_first;
  logic signed [8:0] phasor_cosine_second;
  logic signed [8:0] phasor_sine_second;

  logic [5:0] address_first;
  logic [5:0] address_second;
  logic [7:0] table_cosine_first;
  logic [7:0] table_sine_first;
  logic [7:0] table_cosine_second;
  logic [7:0] table_sine_second;
  logic [8:0] octant_cosine_first;
  logic [8:0] octant_sine_first;
  logic [8:0] octant_cosine_second;
  logic [8:0] octant_sine_second;

  assign address_first  = phase_first[12:7] ^ {6{phase_first[13]}};
  assign address_second = phase_second[12:7] ^ {6{phase_second[13]}};

  octant_table u_table_first (
    .address (address_first),
    .cosine  (table_cosine_first),
    .sine    (table_sine_first)
  );

  octant_table u_table_second (
    .address (address_second),
    .cosine  (table_cosine_second),
    .sine    (table_sine_second)
  );

  assign octant_cosine_first  = {1'b0, phase_first[13] ? table_sine_first : table_cosine_first};
  assign octant_sine_first    = {1'b0, phase_first[13] ? table_cosine_first : table_sine_first};
  assign octant_cosine_second = {1'b0, phase_second[13] ? table_sine_second : table_cosine_second};
  assign octant_sine_second   = {1'b0, phase_second[13] ? table_cosine_second : table_sine_second};

  always_comb begin
    case (phase_first[15:14])
      2'd0: begin
        phasor_cosine_first = octant_cosine_first;
        phasor_sine_first   = octant_sine_first;
      end
      2'd1: begin
        phasor_cosine_first = -octant_sine_first;
        phasor_sine_first   = octant_cosine_first;
      end
      2'd2: begin
        phasor_cosine_first = -octant_cosine_first;
        phasor_sine_first   = -octant_sine_first;
      end
      default: begin
        phasor_cosine_first = octant_sine_first;
        phasor_sine_first   = -octant_cosine_first;
      end
    endcase
  end

  always_comb begin
    case (phase_second[15:14])
      2'd0: begin
        phasor_cosine_second = octant_cosine_second;
        phasor_sine_second   = octant_sine_second;
      end
      2'd1: begin
        phasor_cosine_second = -octant_sine_second;
        phasor_sine_second   = octant_cosine_second;
      end
      2'd2: begin
        phasor_cosine_second = -octant_cosine_second;
        phasor_sine_second   = -octant_sine_second;
      end
      default: begin
        phasor_cosine_second = octant_sine_second;
        phasor_sine_second   = -octant_cosine_second;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (move) begin
      cosine_first            <= phasor_cosine_first;
      sine_first              <= phasor_sine_first;
      cosine_second           <= phasor_cosine_second;
      sine_second             <= phasor_sine_second;
      stage2_magnitude_first  <= stage1_magnitude_first;
      stage2_magnitude_second <= stage1_magnitude_second;
    end
  end

  // STAGE 3: SCALED SAMPLES INTO THE REPLICA WORD
  logic signed [17:0] product_i_first;
  logic signed [17:0] product_q_first;
  logic signed [17:0] product_i_second;
  logic signed [17:0] product_q_second;
  logic [35:0]        pair;

  assign product_i_first  = $signed({1'b0, stage2_magnitude_first}) * cosine_first + 18'sd128;
  assign product_q_first  = $signed({1'b0, stage2_magnitude_first}) * sine_first + 18'sd128;
  assign product_i_second = $signed({1'b0, stage2_magnitude_second}) * cosine_second + 18'sd128;
  assign product_q_second = $signed({1'b0, stage2_magnitude_second}) * sine_second + 18'sd128;
  assign pair             = {product_q_second[16:8], product_i_second[16:8],
                             product_q_first[16:8], product_i_first[16:8]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_upper    <= 1'b0;
      replica_valid <= 1'b0;
    end else if (load) begin
      fill_upper    <= 1'b0;
      replica_valid <= 1'b0;
    end else if (move) begin
      if (stage2_valid) begin
        fill_upper <= !fill_upper;
      end
      replica_valid <= stage2_valid && fill_upper;
    end
  end

  always_ff @(posedge clk) begin
    if (move && stage2_valid) begin
      if (fill_upper) begin
        replica[71:36] <= pair;
      end else begin
        replica[35:0] <= pair;
      end
    end
  end

endmodule
