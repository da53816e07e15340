// Training estimate, decision-directed carrier loop and LLR writes for one candidate.
module demod (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        abort,
  output logic        done,
  input  logic [2:0]  stream,
  input  logic        half,
  input  logic        llr_select,
  input  logic [7:0]  offset,
  input  logic [15:0] freq,
  input  logic [2:0]  kp_select,
  input  logic [2:0]  ki_select,

  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [2:0]  req_stream,
  output logic        req_half,
  output logic [7:0]  req_word,
  output logic [63:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [63:0] rsp_data,

  output logic        llr_write,
  output logic        llr_buffer,
  output logic [7:0]  llr_address,
  output logic [31:0] llr_wdata,
  output logic [31:0] llr_wmask,

  output logic [7:0]  est_amplitude,
  output logic [15:0] est_phase,
  output logic [15:0] est_freq
);

  localparam logic [63:0] TRAINING = 64'hE2A539C46D1BF087;

  typedef enum logic [3:0] {
    IDLE,
    TRAIN,
    TRAIN_END,
    CORDIC_LOAD,
    CORDIC,
    COMBINE,
    AMPLITUDE,
    TRACK,
    FINISH
  } state_t;

  state_t state;
  logic   busy;
  logic   gated_clk;

  assign busy = (state != IDLE);

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (start | busy | done),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ARGUMENTS
  logic [7:0]  burst_offset;
  logic [15:0] search_freq;
  logic [7:0]  first_word;
  logic [8:0]  training_end;
  logic [8:0]  tracking_end;

  logic [15:0] training_residual;
  logic [15:0] training_phase;
  logic        cordic_second;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      req_stream   <= stream;
      req_half     <= half;
      llr_buffer   <= llr_select;
      burst_offset <= offset;
    end
  end

  // The tracking pass runs at the search frequency plus the training's own
  // residual, so the search's estimate only needs to be within 2048 codes.
  always_ff @(posedge gated_clk) begin
    if (start) begin
      search_freq <= freq;
    end else if (state == AMPLITUDE) begin
      search_freq <= search_freq + training_residual;
    end
  end

  assign first_word   = {2'd0, burst_offset[7:2]};
  assign training_end = ({1'b0, burst_offset} + 9'd62) >> 2;
  assign tracking_end = ({1'b0, burst_offset} + 9'd366) >> 2;

  // READ REQUESTS
  // A read is issued only while fewer than four words are buffered or in
  // flight, so every response finds a free buffer entry.
  logic       issue_pass;
  logic       issue_more;
  logic [7:0] issue_word;
  logic [2:0] reserved;
  logic       request_load;
  logic       pass_last;
  logic [2:0] in_flight;
  logic       pop;

  assign pass_last    = issue_pass ? ({1'b0, issue_word} == tracking_end) : ({1'b0, issue_word} == training_end);
  assign request_load = busy && issue_more && (reserved < 3'd4) && (!req_valid || req_ready);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid  <= 1'b0;
      issue_pass <= 1'b0;
      issue_more <= 1'b0;
    end else if (abort) begin
      req_valid  <= 1'b0;
      issue_more <= 1'b0;
    end else if (start) begin
      req_valid  <= 1'b1;
      issue_pass <= 1'b0;
      issue_more <= 1'b1;
    end else if (request_load) begin
      req_valid  <= 1'b1;
      issue_pass <= issue_pass | pass_last;
      issue_more <= !(issue_pass && pass_last);
    end else if (req_ready) begin
      req_valid  <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      req_word   <= {2'd0, offset[7:2]};
      issue_word <= {2'd0, offset[7:2]} + 8'd1;
    end else if (request_load) begin
      req_word   <= issue_word;
      issue_word <= pass_last ? first_word : issue_word + 8'd1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 3'd0;
    end else if (abort) begin
      reserved <= 3'd0;
    end else if (start) begin
      reserved <= 3'd1;
    end else begin
      reserved <= reserved + {2'd0, request_load} - {2'd0, pop};
    end
  end

  assign req_write = 1'b0;
  assign req_wdata = 64'd0;

  // RESPONSE BUFFER
  // A response is taken only for a read accepted three cycles before in
  // this run, so data in flight at an abort never enters the buffer.
  logic [31:0] entry [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  entries;
  logic        push;

  assign push = rsp_valid && in_flight[2];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 3'd0;
    end else if (abort || start) begin
      in_flight <= 3'd0;
    end else begin
      in_flight <= {in_flight[1:0], req_valid & req_ready};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push) begin
      entry[write_pointer] <= burst_offset[0] ? {rsp_data[63:48], rsp_data[31:16]} : {rsp_data[47:32], rsp_data[15:0]};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      entries       <= 3'd0;
    end else if (abort || start) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      entries       <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer  <= read_pointer + {1'b0, pop};
      entries       <= entries + {2'd0, push} - {2'd0, pop};
    end
  end

  // SYMBOL SEQUENCE
  logic        take_upper;
  logic [7:0]  symbol;
  logic        second;
  logic        sample_ready;
  logic        issue;
  logic        update;
  logic        pass_end;
  logic [15:0] sample;
  logic [3:0]  iteration;
  logic [1:0]  finish_step;

  assign sample_ready = (entries != 3'd0);
  assign sample       = take_upper ? entry[read_pointer][31:16] : entry[read_pointer][15:0];
  assign issue        = sample_ready && ((state == TRAIN) || ((state == TRACK) && !second));
  assign update       = (state == TRACK) && second;
  assign pass_end     = (state == TRAIN) ? (symbol == 8'd31) : (symbol == 8'd183);
  assign pop          = issue && (take_upper || pass_end);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= TRAIN;
          end
        end
        TRAIN: begin
          if (issue && pass_end) begin
            state <= TRAIN_END;
          end
        end
        TRAIN_END: begin
          state <= CORDIC_LOAD;
        end
        CORDIC_LOAD: begin
          state <= CORDIC;
        end
        CORDIC: begin
          if (iteration == 4'd13) begin
            state <= cordic_second ? COMBINE : CORDIC_LOAD;
          end
        end
        COMBINE: begin
          state <= AMPLITUDE;
        end
        AMPLITUDE: begin
          state <= TRACK;
        end
        TRACK: begin
          if (update && (symbol == 8'd183)) begin
            state <= FINISH;
          end
        end
        default: begin
          if (finish_step == 2'd3) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      take_upper <= offset[1];
      symbol     <= 8'd0;
      second     <= 1'b0;
    end else if (state == TRAIN_END) begin
      take_upper <= burst_offset[1];
      symbol     <= 8'd0;
    end else if (issue) begin
      take_upper <= !take_upper;
      second     <= (state == TRACK);
      if (state == TRAIN) begin
        symbol <= symbol + 8'd1;
      end
    end else if (update) begin
      second <= 1'b0;
      symbol <= symbol + 8'd1;
    end
  end

  // GAIN SELECTS
  // The loop takes its gain selects only from these two registers. They
  // and the loop's shifters are wide enough for selects up to 9, so that a
  // change of gain within a burst needs new next-state logic here and
  // nothing in the loop.
  logic [3:0] proportional_select;
  logic [3:0] integral_select;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      proportional_select <= {1'b0, kp_select};
      integral_select     <= {1'b0, ki_select};
    end
  end

  // CARRIER LOOP
  logic        known;
  logic [1:0]  known_dibit;
  logic [2:0]  amplitude_exponent;
  logic [15:0] cordic_angle;
  logic [17:0] y_i;
  logic [17:0] y_q;
  logic [16:0] correction;

  assign known        = (symbol < 8'd32);
  assign known_dibit  = {TRAINING[6'd63 - {symbol[4:0], 1'b0}], TRAINING[6'd62 - {symbol[4:0], 1'b0}]};

  carrier_loop u_carrier_loop (
    .clk                 (gated_clk),
    .rst_n               (rst_n),
    .load                (start || (state == AMPLITUDE)),
    .initial_phase       (start ? 16'd0 : training_phase),
    .freq                (search_freq),
    .track               (state == TRACK),
    .issue               (issue),
    .sample              (sample),
    .update              (update),
    .known               (known),
    .known_dibit         (known_dibit),
    .exponent            (amplitude_exponent),
    .proportional_select (proportional_select),
    .integral_select     (integral_select),
    .y_i                 (y_i),
    .y_q                 (y_q),
    .correction          (correction)
  );

  // TRAINING CORRELATION
  logic               accumulate;
  logic               accumulate_half_end;
  logic [1:0]         accumulate_dibit;
  logic signed [23:0] z_i;
  logic signed [23:0] z_q;
  logic signed [23:0] y_i_wide;
  logic signed [23:0] y_q_wide;
  logic signed [23:0] term_i;
  logic signed [23:0] term_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate <= 1'b0;
    end else begin
      accumulate <= issue && (state == TRAIN) && !abort;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      accumulate_dibit    <= known_dibit;
      accumulate_half_end <= (symbol == 8'd15);
    end
  end

  assign y_i_wide = {{6{y_i[17]}}, y_i};
  assign y_q_wide = {{6{y_q[17]}}, y_q};

  // y (a - j b): real a yI + b yQ, imaginary a yQ - b yI
  always_comb begin
    case (accumulate_dibit)
      2'd0: begin
        term_i = y_i_wide + y_q_wide;
        term_q = y_q_wide - y_i_wide;
      end
      2'd1: begin
        term_i = y_i_wide - y_q_wide;
        term_q = y_q_wide + y_i_wide;
      end
      2'd2: begin
        term_i = y_q_wide - y_i_wide;
        term_q = -y_q_wide - y_i_wide;
      end
      default: begin
        term_i = -y_i_wide - y_q_wide;
        term_q = y_i_wide - y_q_wide;
      end
    endcase
  end

  // z holds the sum of the current half; the first half moves to first_z
  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;
  logic signed [17:0] first_z_i;
  logic signed [17:0] first_z_q;

  assign sum_i = z_i + term_i;
  assign sum_q = z_q + term_q;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      z_i <= 24'sd0;
      z_q <= 24'sd0;
    end else if (accumulate && accumulate_half_end) begin
      z_i       <= 24'sd0;
      z_q       <= 24'sd0;
      first_z_i <= sum_i[23:6];
      first_z_q <= sum_q[23:6];
    end else if (accumulate) begin
      z_i <= sum_i;
      z_q <= sum_q;
    end
  end

  // CORDIC
  logic signed [19:0] cordic_x;
  logic signed [19:0] cordic_y;
  logic signed [19:0] shifted_x;
  logic signed [19:0] shifted_y;
  logic signed [19:0] start_x;
  logic signed [19:0] start_y;
  logic [15:0]        arctan;
  logic               turn_back;
  logic [15:0]        angle_first;
  logic [19:0]        magnitude_first;

  assign start_x   = cordic_second ? {{2{z_i[23]}}, z_i[23:6]} : {{2{first_z_i[17]}}, first_z_i};
  assign start_y   = cordic_second ? {{2{z_q[23]}}, z_q[23:6]} : {{2{first_z_q[17]}}, first_z_q};
  assign shifted_x = cordic_x >>> iteration;
  assign shifted_y = cordic_y >>> iteration;
  assign turn_back = cordic_y[19];

  always_comb begin
    case (iteration)
      4'd0:    arctan = 16'd8192;
      4'd1:    arctan = 16'd4836;
      4'd2:    arctan = 16'd2555;
      4'd3:    arctan = 16'd1297;
      4'd4:    arctan = 16'd651;
      4'd5:    arctan = 16'd326;
      4'd6:    arctan = 16'd163;
      4'd7:    arctan = 16'd81;
      4'd8:    arctan = 16'd41;
      4'd9:    arctan = 16'd20;
      4'd10:   arctan = 16'd10;
      4'd11:   arctan = 16'd5;
      4'd12:   arctan = 16'd3;
      default: arctan = 16'd1;
    endcase
  end

  // The first run takes the first half, the second run the second half.
  always_ff @(posedge gated_clk) begin
    if (start) begin
      cordic_second <= 1'b0;
    end else if ((state == CORDIC) && (iteration == 4'd13)) begin
      cordic_second <= 1'b1;
    end
  end

  // angle_first becomes the phase at symbol 0 once the loop is loaded
  always_ff @(posedge gated_clk) begin
    if ((state == CORDIC_LOAD) && cordic_second) begin
      angle_first     <= cordic_angle;
      magnitude_first <= cordic_x;
    end else if (state == AMPLITUDE) begin
      angle_first <= training_phase;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == CORDIC_LOAD) begin
      iteration <= 4'd0;
      if (start_x < 0) begin
        cordic_x     <= -start_x;
        cordic_y     <= -start_y;
        cordic_angle <= 16'd32768;
      end else begin
        cordic_x     <= start_x;
        cordic_y     <= start_y;
        cordic_angle <= 16'd0;
      end
    end else if (state == CORDIC) begin
      iteration    <= iteration + 4'd1;
      cordic_x     <= cordic_x + (shifted_y ^ {20{turn_back}}) + {19'd0, turn_back};
      cordic_y     <= cordic_y + (shifted_x ^ {20{!turn_back}}) + {19'd0, !turn_back};
      cordic_angle <= cordic_angle + (arctan ^ {16{turn_back}}) + {15'd0, turn_back};
    end
  end

  // TRAINING PHASE, FREQUENCY AND AMPLITUDE
  logic signed [15:0] angle_delta;
  logic signed [20:0] delta_scaled;
  logic [28:0]        magnitude_scaled;
  logic [12:0]        training_amplitude;

  always_ff @(posedge gated_clk) begin
    if (state == COMBINE) begin
      angle_delta <= cordic_angle - angle_first;
    end
  end

  // phase at symbol 0: first-half angle less 7.5 symbols of the residual
  assign delta_scaled      = {angle_delta[15], angle_delta, 4'd0} - {{5{angle_delta[15]}}, angle_delta} + 21'sd16;
  assign training_phase    = angle_first - delta_scaled[20:5];
  assign training_residual = {{4{angle_delta[15]}}, angle_delta[15:4]} + {15'd0, angle_delta[3]};

  // 221 / 65536 stands for 64 / (32 * 255 * sqrt(2) * CORDIC gain)
  assign magnitude_scaled   = ({9'd0, magnitude_first} + {9'd0, cordic_x}) * 29'd221 + 29'd32768;
  assign training_amplitude = magnitude_scaled[28:16];

  always_ff @(posedge gated_clk) begin
    if (state == AMPLITUDE) begin
      if (training_amplitude[12:7] != 6'd0) begin
        amplitude_exponent <= 3'd7;
      end else if (training_amplitude[6]) begin
        amplitude_exponent <= 3'd6;
      end else if (training_amplitude[5]) begin
        amplitude_exponent <= 3'd5;
      end else if (training_amplitude[4]) begin
        amplitude_exponent <= 3'd4;
      end else if (training_amplitude[3]) begin
        amplitude_exponent <= 3'd3;
      end else if (training_amplitude[2]) begin
        amplitude_exponent <= 3'd2;
      end else if (training_amplitude[1]) begin
        amplitude_exponent <= 3'd1;
      end else begin
        amplitude_exponent <= 3'd0;
      end
    end
  end

  // PHASE FIT AND SIGNAL STRENGTH
  // Each sum takes its term one cycle after the update, from registers.
  logic               fit_pending;
  logic               first_half;
  logic               second_half;
  logic signed [23:0] accumulated;
  logic signed [30:0] sum_first;
  logic signed [30:0] sum_second;
  logic [18:0]        magnitude;
  logic [25:0]        strength;
  logic [17:0]        magnitude_i;
  logic [17:0]        magnitude_q;

  assign magnitude_i = y_i[17] ? -y_i : y_i;
  assign magnitude_q = y_q[17] ? -y_q : y_q;

  always_ff @(posedge gated_clk) begin
    if (state == AMPLITUDE) begin
      fit_pending <= 1'b0;
      first_half  <= 1'b0;
      second_half <= 1'b0;
      accumulated <= 24'sd0;
      sum_first   <= 31'sd0;
      sum_second  <= 31'sd0;
      strength    <= 26'd0;
    end else begin
      fit_pending <= update;
      if (update) begin
        first_half  <= (symbol >= 8'd56) && (symbol < 8'd120);
        second_half <= (symbol >= 8'd120);
        magnitude   <= {1'b0, magnitude_i} + {1'b0, magnitude_q};
      end
      if (fit_pending) begin
        accumulated <= accumulated + {{7{correction[16]}}, correction};
      end
      if (fit_pending && first_half) begin
        sum_first <= sum_first + {{7{accumulated[23]}}, accumulated};
      end
      if (fit_pending && second_half) begin
        sum_second <= sum_second + {{7{accumulated[23]}}, accumulated};
      end
      if (fit_pending && (first_half || second_half)) begin
        strength <= strength + {7'd0, magnitude};
      end
    end
  end

  // LLR WRITES
  logic [7:0]         data_symbol;
  logic               data_valid;
  logic [3:0]         llr_shift;
  logic signed [17:0] llr_full_i;
  logic signed [17:0] llr_full_q;
  logic [7:0]         llr_i;
  logic [7:0]         llr_q;
  logic [7:0]         permuted;
  logic [8:0]         permuted_next;
  logic               second_write;
  logic [7:0]         second_address;
  logic [7:0]         second_llr;

  assign data_symbol = symbol - 8'd32;
  assign data_valid  = update && (symbol >= 8'd32) && (symbol < 8'd182);
  assign llr_shift   = {1'b0, amplitude_exponent} + 4'd3;
  assign llr_full_i  = $signed(y_i) >>> llr_shift;
  assign llr_full_q  = $signed(y_q) >>> llr_shift;

  always_comb begin
    if (llr_full_i > 18'sd127) begin
      llr_i = 8'd127;
    end else if (llr_full_i < -18'sd128) begin
      llr_i = 8'h80;
    end else begin
      llr_i = llr_full_i[7:0];
    end
  end

  always_comb begin
    if (llr_full_q > 18'sd127) begin
      llr_q = 8'd127;
    end else if (llr_full_q < -18'sd128) begin
      llr_q = 8'h80;
    end else begin
      llr_q = llr_full_q[7:0];
    end
  end

  // pi(m) of the odd steps: pi(1) = 125, pi(m + 2) = pi(m) + 34 mod 144
  assign permuted_next = {1'b0, permuted} + 9'd34;

  always_ff @(posedge gated_clk) begin
    if (state == AMPLITUDE) begin
      permuted <= 8'd125;
    end else if (data_valid && data_symbol[0]) begin
      permuted <= (permuted_next >= 9'd144) ? permuted_next[7:0] - 8'd144 : permuted_next[7:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_write    <= 1'b0;
      second_write <= 1'b0;
    end else if (abort) begin
      llr_write    <= 1'b0;
      second_write <= 1'b0;
    end else begin
      llr_write    <= data_valid || second_write;
      second_write <= data_valid && data_symbol[0] && (data_symbol < 8'd144);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (data_valid) begin
      second_address <= permuted;
      second_llr     <= llr_q;
      if (data_symbol >= 8'd147) begin
        llr_address <= data_symbol - 8'd3;
        llr_wdata   <= {llr_i, llr_q, 16'd0};
        llr_wmask   <= 32'hFFFF0000;
      end else if (data_symbol >= 8'd144) begin
        llr_address <= data_symbol;
        llr_wdata   <= {16'd0, llr_q, llr_i};
        llr_wmask   <= 32'h0000FFFF;
      end else if (!data_symbol[0]) begin
        llr_address <= data_symbol;
        llr_wdata   <= {16'd0, llr_q, llr_i};
        llr_wmask   <= 32'hFFFFFFFF;
      end else begin
        llr_address <= data_symbol;
        llr_wdata   <= {24'd0, llr_i};
        llr_wmask   <= 32'hFF00FFFF;
      end
    end else if (second_write) begin
      llr_address <= second_address;
      llr_wdata   <= {8'd0, second_llr, 16'd0};
      llr_wmask   <= 32'h00FF0000;
    end
  end

  // ESTIMATES
  logic signed [31:0] fit_slope;
  logic signed [31:0] fit_centre;
  logic [15:0]        residual;
  logic [15:0]        centre;
  logic [16:0]        residual_scaled;
  logic [32:0]        strength_scaled;

  assign fit_slope       = {sum_second[30], sum_second} - {sum_first[30], sum_first} + 32'sd2048;
  assign fit_centre      = {sum_second[30], sum_second} + {sum_first[30], sum_first} + 32'sd64;
  assign strength_scaled = ({7'd0, strength} * 33'd91) + 33'd2097152;

  always_ff @(posedge gated_clk) begin
    if ((state == FINISH) && (finish_step == 2'd1)) begin
      residual      <= fit_slope[27:12];
      centre        <= fit_centre[22:7];
      est_amplitude <= (strength_scaled[32:22] > 11'd255) ? 8'd255 : strength_scaled[29:22];
    end
    if ((state == FINISH) && (finish_step == 2'd2)) begin
      est_freq        <= search_freq + residual;
      residual_scaled <= {residual[15], residual} * 17'd239 + 17'd1;
    end
    if ((state == FINISH) && (finish_step == 2'd3)) begin
      est_phase <= angle_first + centre - residual_scaled[16:1];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_step <= 2'd0;
      done        <= 1'b0;
    end else begin
      done <= (state == FINISH) && (finish_step == 2'd3) && !abort;
      if (state == FINISH) begin
        finish_step <= finish_step + 2'd1;
      end else begin
        finish_step <= 2'd0;
      end
    end
  end

endmodule
