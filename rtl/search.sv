// Training search over the 145 burst offsets of one stream and slot half.
module search #(
  parameter int SEARCH_LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        abort,
  input  logic [2:0]  stream,
  input  logic        half,
  input  logic        clear_tried,
  input  logic [15:0] threshold,
  input  logic        cand_pop,
  output logic        done,
  output logic [3:0]  cand_count,
  output logic [7:0]  cand_offset,
  output logic [15:0] cand_freq,
  output logic [15:0] cand_metric,

  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [2:0]  req_stream,
  output logic        req_half,
  output logic [7:0]  req_word,
  output logic [63:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [63:0] rsp_data
);

  localparam int LANES       = SEARCH_LANES;
  localparam int OFFSETS     = 145;
  localparam int PASSES      = (OFFSETS + LANES - 1) / LANES;
  localparam int PASS_BEATS  = LANES + 62;
  localparam int LAST_READ   = PASSES * LANES - 1;
  localparam int FIFO_WORDS  = 4;
  localparam int LIST_SIZE   = 8;
  localparam int ANGLE_STEPS = 14;

  // Weight n (bit n) of the training: a_n = -1, and a_n != b_n
  localparam logic [31:0] NEGATE_MASK = 32'h14deab48;
  localparam logic [31:0] SWAP_MASK   = 32'h0f422af0;

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    ANGLE
  } state_t;

  state_t state;
  logic   gated_clk;
  logic   flush;

  // CLOCK GATE
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (start | abort | cand_pop | done | (state != IDLE)),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign flush = start | abort;

  // READ REQUESTS
  logic       requesting;
  logic [3:0] request_pass;
  logic [7:0] request_base;
  logic [5:0] request_word;
  logic [5:0] request_last;
  logic [2:0] pending;
  logic       accept;
  logic [2:0] expect_response;
  logic       push;
  logic       pop;
  logic [7:0] next_base;
  logic [7:0] next_end;

  assign req_valid  = requesting & (pending < 3'(FIFO_WORDS));
  assign req_write  = 1'b0;
  assign req_stream = stream;
  assign req_half   = half;
  assign req_word   = {2'b00, request_word};
  assign req_wdata  = '0;
  assign accept     = req_valid & req_ready;
  assign next_base  = request_base + 8'(LANES);
  assign next_end   = request_base + 8'(2 * LANES + 61);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      requesting   <= 1'b0;
      request_pass <= '0;
      request_base <= '0;
      request_word <= '0;
      request_last <= '0;
    end else if (abort) begin
      requesting <= 1'b0;
    end else if (start) begin
      requesting   <= 1'b1;
      request_pass <= '0;
      request_base <= '0;
      request_word <= '0;
      request_last <= 6'((LANES + 61) >> 2);
    end else if (accept) begin
      if (request_word != request_last) begin
        request_word <= request_word + 6'd1;
      end else if (request_pass == 4'(PASSES - 1)) begin
        requesting <= 1'b0;
      end else begin
        request_pass <= request_pass + 4'd1;
        request_base <= next_base;
        request_word <= next_base[7:2];
        request_last <= next_end[7:2];
      end
    end
  end

  // Responses still due after an abort belong to the old search and are
  // dropped, so a new search may start in the next cycle.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_response <= '0;
      pending         <= '0;
    end else if (abort | start) begin
      expect_response <= '0;
      pending         <= '0;
    end else begin
      expect_response <= {expect_response[1:0], accept & ~abort};
      pending         <= pending + 3'(accept) - 3'(pop);
    end
  end

  assign push = rsp_valid & expect_response[2];

  // WORD FIFO
  logic [63:0] fifo_data [FIFO_WORDS];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  fifo_count;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else if (abort | start) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer  <= read_pointer + 2'(pop);
      fifo_count    <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push) begin
      fifo_data[write_pointer] <= rsp_data;
    end
  end

  // SAMPLE SERIALIZER
  logic        emitting;
  logic [3:0]  emit_pass;
  logic [7:0]  emit_sample;
  logic [6:0]  emit_beat;
  logic        emit;
  logic        pass_end;
  logic [63:0] head_word;
  logic [15:0] head_sample;
  logic [4:0]  weight_index;
  logic [4:0]  emit_tap;

  assign emit        = emitting & (fifo_count != 3'd0);
  assign pass_end    = emit_beat == 7'(PASS_BEATS - 1);
  assign pop         = emit & ((emit_sample[1:0] == 2'd3) | pass_end);
  assign head_word   = fifo_data[read_pointer];
  assign head_sample = head_word[16 * emit_sample[1:0] +: 16];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      emitting    <= 1'b0;
      emit_pass   <= '0;
      emit_sample <= '0;
      emit_beat   <= '0;
    end else if (abort) begin
      emitting <= 1'b0;
    end else if (start) begin
      emitting    <= 1'b1;
      emit_pass   <= '0;
      emit_sample <= '0;
      emit_beat   <= '0;
    end else if (emit) begin
      if (!pass_end) begin
        emit_beat   <= emit_beat + 7'd1;
        emit_sample <= emit_sample + 8'd1;
      end else begin
        emit_beat   <= '0;
        emit_sample <= emit_sample - 8'd61;
        emit_pass   <= emit_pass + 4'd1;
        if (emit_pass == 4'(PASSES - 1)) begin
          emitting <= 1'b0;
        end
      end
    end
  end

  // Lane 0 takes weight n at beat 2n, n = 1 to 31
  assign weight_index = emit_beat[5:1];
  assign emit_tap[0]  = ~emit_beat[0] & ~emit_beat[6] & (weight_index != 5'd0);
  assign emit_tap[1]  = NEGATE_MASK[weight_index];
  assign emit_tap[2]  = SWAP_MASK[weight_index];
  assign emit_tap[3]  = weight_index == 5'd1;
  assign emit_tap[4]  = weight_index == 5'd31;

  // DIFFERENTIAL PRODUCT
  logic              sample_valid;
  logic [4:0]        sample_tap;
  logic signed [7:0] sample_real;
  logic signed [7:0] sample_imag;
  logic signed [7:0] delay_real [2];
  logic signed [7:0] delay_imag [2];

  logic               product_valid;
  logic [4:0]         product_tap;
  logic signed [15:0] product_ii;
  logic signed [15:0] product_qq;
  logic signed [15:0] product_qi;
  logic signed [15:0] product_iq;

  logic               scaled_valid;
  logic [4:0]         scaled_tap;
  logic signed [16:0] full_real;
  logic signed [16:0] full_imag;
  logic signed [13:0] scaled_real;
  logic signed [13:0] scaled_imag;

  logic               beat_valid;
  logic [4:0]         beat_tap;
  logic signed [14:0] beat_sum;
  logic signed [14:0] beat_difference;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid  <= 1'b0;
      product_valid <= 1'b0;
      scaled_valid  <= 1'b0;
      beat_valid    <= 1'b0;
    end else if (flush) begin
      sample_valid  <= 1'b0;
      product_valid <= 1'b0;
      scaled_valid  <= 1'b0;
      beat_valid    <= 1'b0;
    end else begin
      sample_valid  <= emit;
      product_valid <= sample_valid;
      scaled_valid  <= product_valid;
      beat_valid    <= scaled_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    sample_tap  <= emit_tap;
    sample_real <= head_sample[7:0];
    sample_imag <= head_sample[15:8];
  end

  always_ff @(posedge gated_clk) begin
    if (sample_valid) begin
      delay_real[0] <= sample_real;
      delay_imag[0] <= sample_imag;
      delay_real[1] <= delay_real[0];
      delay_imag[1] <= delay_imag[0];
    end
  end

  always_ff @(posedge gated_clk) begin
    product_tap <= sample_tap;
    product_ii  <= sample_real * delay_real[1];
    product_qq  <= sample_imag * delay_imag[1];
    product_qi  <= sample_imag * delay_real[1];
    product_iq  <= sample_real * delay_imag[1];
  end

  // Round to nearest, halves up, then drop three bits
  assign full_real = 17'(product_ii) + 17'(product_qq) + 17'sd4;
  assign full_imag = 17'(product_qi) - 17'(product_iq) + 17'sd4;

  always_ff @(posedge gated_clk) begin
    scaled_tap  <= product_tap;
    scaled_real <= full_real[16:3];
    scaled_imag <= full_imag[16:3];
  end

  always_ff @(posedge gated_clk) begin
    beat_tap        <= scaled_tap;
    beat_sum        <= 15'(scaled_real) + 15'(scaled_imag);
    beat_difference <= 15'(scaled_real) - 15'(scaled_imag);
  end

  // LANES
  logic [4:0]         lane_tap      [LANES + 1];
  logic [LANES-1:0]   lane_finished;
  logic signed [18:0] lane_real     [LANES];
  logic signed [18:0] lane_imag     [LANES];

  assign lane_tap[0] = beat_tap;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    search_lane u_lane (
      .clk         (gated_clk),
      .rst_n       (rst_n),
      .flush       (flush),
      .beat_valid  (beat_valid),
      .sum         (beat_sum),
      .difference  (beat_difference),
      .tap_in      (lane_tap[lane]),
      .tap_out     (lane_tap[lane + 1]),
      .finished    (lane_finished[lane]),
      .result_real (lane_real[lane]),
      .result_imag (lane_imag[lane])
    );
  end

  // READOUT
  // Lanes finish one at a time, so the finished flags select like a one-hot mux.
  logic signed [18:0] finished_real;
  logic signed [18:0] finished_imag;

  always_comb begin
    finished_real = '0;
    finished_imag = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      finished_real = finished_real | (lane_finished[lane] ? lane_real[lane] : 19'sd0);
      finished_imag = finished_imag | (lane_finished[lane] ? lane_imag[lane] : 19'sd0);
    end
  end

  logic               read_valid;
  logic [7:0]         read_offset;
  logic [7:0]         read_count;
  logic signed [18:0] read_real;
  logic signed [18:0] read_imag;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_count <= '0;
    end else if (flush) begin
      read_valid <= 1'b0;
      read_count <= '0;
    end else begin
      read_valid <= |lane_finished;
      if (|lane_finished) begin
        read_count <= read_count + 8'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    read_offset <= read_count;
    read_real   <= finished_real;
    read_imag   <= finished_imag;
  end

  // METRIC
  logic [OFFSETS-1:0] tried;

  logic               absolute_valid;
  logic               absolute_eligible;
  logic               absolute_last;
  logic [7:0]         absolute_offset;
  logic signed [18:0] absolute_vector_real;
  logic signed [18:0] absolute_vector_imag;
  logic [17:0]        absolute_real;
  logic [17:0]        absolute_imag;

  logic               order_valid;
  logic               order_eligible;
  logic               order_last;
  logic [7:0]         order_offset;
  logic signed [18:0] order_vector_real;
  logic signed [18:0] order_vector_imag;
  logic [17:0]        order_large;
  logic [17:0]        order_small;

  logic               metric_valid;
  logic               metric_eligible;
  logic               metric_last;
  logic [7:0]         metric_offset;
  logic signed [18:0] metric_vector_real;
  logic signed [18:0] metric_vector_imag;
  logic [15:0]        metric_value;
  logic [18:0]        magnitude;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      absolute_valid <= 1'b0;
      order_valid    <= 1'b0;
      metric_valid   <= 1'b0;
    end else if (flush) begin
      absolute_valid <= 1'b0;
      order_valid    <= 1'b0;
      metric_valid   <= 1'b0;
    end else begin
      absolute_valid <= read_valid;
      order_valid    <= absolute_valid;
      metric_valid   <= order_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    absolute_eligible    <= (read_offset < 8'(OFFSETS)) && !tried[read_offset];
    absolute_last        <= read_offset == 8'(LAST_READ);
    absolute_offset      <= read_offset;
    absolute_vector_real <= read_real;
    absolute_vector_imag <= read_imag;
    absolute_real        <= 18'(read_real < 0 ? -read_real : read_real);
    absolute_imag        <= 18'(read_imag < 0 ? -read_imag : read_imag);
  end

  always_ff @(posedge gated_clk) begin
    order_eligible    <= absolute_eligible;
    order_last        <= absolute_last;
    order_offset      <= absolute_offset;
    order_vector_real <= absolute_vector_real;
    order_vector_imag <= absolute_vector_imag;
    order_large       <= absolute_real > absolute_imag ? absolute_real : absolute_imag;
    order_small       <= absolute_real > absolute_imag ? absolute_imag : absolute_real;
  end

  assign magnitude = 19'(order_large) + 19'(order_small >> 2) + 19'(order_small >> 3);

  always_ff @(posedge gated_clk) begin
    metric_eligible    <= order_eligible;
    metric_last        <= order_last;
    metric_offset      <= order_offset;
    metric_vector_real <= order_vector_real;
    metric_vector_imag <= order_vector_imag;
    metric_value       <= magnitude[18:16] != 3'd0 ? 16'hffff : magnitude[15:0];
  end

  // CANDIDATE LIST
  // Once the scan ends, entry_imag holds the frequency in its low 16 bits.
  logic [7:0]         entry_offset [LIST_SIZE];
  logic [15:0]        entry_metric [LIST_SIZE];
  logic signed [18:0] entry_real   [LIST_SIZE];
  logic signed [18:0] entry_imag   [LIST_SIZE];
  logic [3:0]         count;
  logic [LIST_SIZE-1:0] higher;
  logic               insert;
  logic               take_pop;

  logic [3:0]         angle_index;
  logic [3:0]         angle_step;
  logic               angle_store;
  logic signed [15:0] angle_result;

  assign insert   = (state == SCAN) & metric_valid & metric_eligible & (metric_value >= threshold);
  assign take_pop = (state == IDLE) & cand_pop & ~flush & (count != 4'd0);

  always_comb begin
    for (int entry = 0; entry < LIST_SIZE; entry++) begin
      higher[entry] = (4'(entry) >= count) | (metric_value > entry_metric[entry]);
    end
  end

  for (genvar entry = 0; entry < LIST_SIZE; entry++) begin : g_entry
    logic               take_new;
    logic [7:0]         above_offset;
    logic [15:0]        above_metric;
    logic signed [18:0] above_real;
    logic signed [18:0] above_imag;
    logic [7:0]         below_offset;
    logic [15:0]        below_metric;
    logic signed [18:0] below_real;
    logic signed [18:0] below_imag;

    if (entry == 0) begin : g_head
      assign take_new     = 1'b1;
      assign above_offset = metric_offset;
      assign above_metric = metric_value;
      assign above_real   = metric_vector_real;
      assign above_imag   = metric_vector_imag;
    end else begin : g_body
      assign take_new     = ~higher[entry - 1];
      assign above_offset = entry_offset[entry - 1];
      assign above_metric = entry_metric[entry - 1];
      assign above_real   = entry_real[entry - 1];
      assign above_imag   = entry_imag[entry - 1];
    end

    if (entry == LIST_SIZE - 1) begin : g_tail
      assign below_offset = entry_offset[entry];
      assign below_metric = entry_metric[entry];
      assign below_real   = entry_real[entry];
      assign below_imag   = entry_imag[entry];
    end else begin : g_inner
      assign below_offset = entry_offset[entry + 1];
      assign below_metric = entry_metric[entry + 1];
      assign below_real   = entry_real[entry + 1];
      assign below_imag   = entry_imag[entry + 1];
    end

    always_ff @(posedge gated_clk) begin
      if (insert & higher[entry]) begin
        if (take_new) begin
          entry_offset[entry] <= metric_offset;
          entry_metric[entry] <= metric_value;
          entry_real[entry]   <= metric_vector_real;
          entry_imag[entry]   <= metric_vector_imag;
        end else begin
          entry_offset[entry] <= above_offset;
          entry_metric[entry] <= above_metric;
          entry_real[entry]   <= above_real;
          entry_imag[entry]   <= above_imag;
        end
      end else if (take_pop) begin
        entry_offset[entry] <= below_offset;
        entry_metric[entry] <= below_metric;
        entry_real[entry]   <= below_real;
        entry_imag[entry]   <= below_imag;
      end else if (angle_store && angle_index == 4'(entry)) begin
        entry_imag[entry] <= 19'(angle_result);
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (flush) begin
      count <= '0;
    end else if (insert & higher[LIST_SIZE - 1]) begin
      if (count != 4'(LIST_SIZE)) begin
        count <= count + 4'd1;
      end
    end else if (take_pop) begin
      count <= count - 4'd1;
    end
  end

  // TRIED MARKS
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tried <= '0;
    end else if (start & clear_tried) begin
      tried <= '0;
    end else if (take_pop) begin
      tried[entry_offset[0]] <= 1'b1;
    end
  end

  // FREQUENCY
  logic signed [20:0] cordic_x;
  logic signed [20:0] cordic_y;
  logic signed [15:0] cordic_z;
  logic signed [20:0] load_real;
  logic signed [20:0] load_imag;
  logic [3:0]         shift;
  logic signed [20:0] shifted_x;
  logic signed [20:0] shifted_y;
  logic signed [15:0] arctangent;
  logic               rotate_down;
  logic signed [20:0] next_x;
  logic signed [20:0] next_y;
  logic signed [15:0] next_z;

  assign load_real   = 21'(entry_real[angle_index[2:0]]);
  assign load_imag   = 21'(entry_imag[angle_index[2:0]]);
  assign shift       = angle_step - 4'd1;
  assign shifted_x   = cordic_x >>> shift;
  assign shifted_y   = cordic_y >>> shift;
  assign rotate_down = ~cordic_y[20];
  assign next_x      = rotate_down ? cordic_x + shifted_y : cordic_x - shifted_y;
  assign next_y      = rotate_down ? cordic_y - shifted_x : cordic_y + shifted_x;
  assign next_z      = rotate_down ? cordic_z + arctangent : cordic_z - arctangent;
  assign angle_store = (state == ANGLE) & (angle_step == 4'(ANGLE_STEPS));
  assign angle_result = next_z;

  always_comb begin
    case (shift)
      4'd0:    arctangent = 16'sd8192;
      4'd1:    arctangent = 16'sd4836;
      4'd2:    arctangent = 16'sd2555;
      4'd3:    arctangent = 16'sd1297;
      4'd4:    arctangent = 16'sd651;
      4'd5:    arctangent = 16'sd326;
      4'd6:    arctangent = 16'sd163;
      4'd7:    arctangent = 16'sd81;
      4'd8:    arctangent = 16'sd41;
      4'd9:    arctangent = 16'sd20;
      4'd10:   arctangent = 16'sd10;
      4'd11:   arctangent = 16'sd5;
      4'd12:   arctangent = 16'sd3;
      default: arctangent = 16'sd1;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (state == ANGLE && angle_step == 4'd0) begin
      if (!load_real[20]) begin
        cordic_x <= load_real;
        cordic_y <= load_imag;
        cordic_z <= 16'sd0;
      end else if (!load_imag[20]) begin
        cordic_x <= load_imag;
        cordic_y <= -load_real;
        cordic_z <= 16'sd16384;
      end else begin
        cordic_x <= -load_imag;
        cordic_y <= load_real;
        cordic_z <= -16'sd16384;
      end
    end else begin
      cordic_x <= next_x;
      cordic_y <= next_y;
      cordic_z <= next_z;
    end
  end

  // CONTROL
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      done        <= 1'b0;
      angle_index <= '0;
      angle_step  <= '0;
    end else if (abort) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (metric_valid & metric_last) begin
            state       <= ANGLE;
            angle_index <= '0;
            angle_step  <= '0;
          end
        end
        default: begin
          if (angle_index == count) begin
            state <= IDLE;
            done  <= 1'b1;
          end else if (angle_step == 4'(ANGLE_STEPS)) begin
            angle_step  <= '0;
            angle_index <= angle_index + 4'd1;
          end else begin
            angle_step <= angle_step + 4'd1;
          end
        end
      endcase
    end
  end

  // HEAD ENTRY
  assign cand_count  = count;
  assign cand_offset = entry_offset[0];
  assign cand_metric = entry_metric[0];
  assign cand_freq   = entry_imag[0][15:0];

endmodule
