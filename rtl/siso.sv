// Max-log-MAP datapath of one half-iteration with sliding windows of 64 steps.
module siso (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        abort,

  input  logic        constituent,
  input  logic        apriori_enable,
  input  logic        first_iteration,
  input  logic        decision_enable,

  input  logic        forward_valid,
  input  logic [7:0]  forward_step,
  input  logic [31:0] llr_rdata,
  input  logic [15:0] apriori_rdata,

  input  logic        backward_valid,
  input  logic        backward_first,
  input  logic [7:0]  backward_step,
  input  logic [7:0]  backward_index,

  output logic        extrinsic_write,
  output logic [7:0]  extrinsic_address,
  output logic [15:0] extrinsic_wdata,
  output logic        decision_write,
  output logic [7:0]  decision_index,
  output logic        decision_bit
);

  // FORWARD READ PIPELINE
  logic       read_valid;
  logic [7:0] read_step;
  logic       data_valid;
  logic [7:0] data_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else if (abort) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= forward_valid;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_step <= forward_step;
    data_step <= read_step;
  end

  // BRANCH INPUTS
  logic        data_tail;
  logic [7:0]  systematic;
  logic [7:0]  parity;
  logic [8:0]  apriori;
  logic [9:0]  branch_systematic;
  logic [10:0] branch_sum;

  assign data_tail         = data_step >= 8'd144;
  assign systematic        = (constituent & data_tail) ? llr_rdata[31:24] : llr_rdata[7:0];
  assign parity            = constituent ? llr_rdata[23:16] : llr_rdata[15:8];
  assign apriori           = (apriori_enable & ~data_tail) ? apriori_rdata[8:0] : 9'd0;
  assign branch_systematic = {{2{systematic[7]}}, systematic} + {apriori[8], apriori};
  assign branch_sum        = {branch_systematic[9], branch_systematic} + {{3{parity[7]}}, parity};

  logic        step_valid;
  logic [7:0]  step;
  logic [9:0]  step_systematic;
  logic [7:0]  step_parity;
  logic [10:0] step_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else if (abort) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    step            <= data_step;
    step_systematic <= branch_systematic;
    step_parity     <= parity;
    step_sum        <= branch_sum;
  end

  // FORWARD RECURSION
  // The boundary metrics of the backward recursion pass through the forward
  // metric register, which is idle then, so the normalizer has one input.
  logic [95:0] alpha;
  logic [95:0] beta;
  logic        capture_load;
  logic        capture_normalize;
  logic        capture_slot;
  logic        normalize_slot;

  acs_forward u_acs_forward (
    .clk               (clk),
    .load              (data_valid && data_step == 8'd0),
    .capture           (capture_load),
    .capture_metric    (beta),
    .enable            (step_valid),
    .branch_systematic (step_systematic),
    .branch_parity     (step_parity),
    .branch_sum        (step_sum),
    .metric            (alpha)
  );

  // Entry order alternates by window, so the backward recursion frees each
  // entry in the cycle that the forward recursion refills it
  logic [17:0] branch_read_data;

  branch_store u_branch_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .write         (step_valid),
    .write_address (step[6] ? ~step[5:0] : step[5:0]),
    .write_data    ({step_systematic, step_parity}),
    .read          (backward_valid),
    .read_address  (backward_step[6] ? ~backward_step[5:0] : backward_step[5:0]),
    .read_data     (branch_read_data)
  );

  // NORMALIZER
  // Two levels of the maximum before the register and the last one after it
  logic [11:0] level1 [4];
  logic [11:0] level2 [2];

  for (genvar i = 0; i < 4; i++) begin : g_level1
    logic [11:0] difference;
    assign difference = alpha[24 * i +: 12] - alpha[24 * i + 12 +: 12];
    assign level1[i]  = difference[11] ? alpha[24 * i + 12 +: 12] : alpha[24 * i +: 12];
  end

  for (genvar i = 0; i < 2; i++) begin : g_level2
    logic [11:0] difference;
    assign difference = level1[2 * i] - level1[2 * i + 1];
    assign level2[i]  = difference[11] ? level1[2 * i + 1] : level1[2 * i];
  end

  logic        store_valid;
  logic [7:0]  store_step;
  logic        store_capture;
  logic        store_slot;
  logic [11:0] store_level [2];
  logic [95:0] store_metric;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid   <= 1'b0;
      store_capture <= 1'b0;
    end else if (abort) begin
      store_valid   <= 1'b0;
      store_capture <= 1'b0;
    end else begin
      store_valid   <= step_valid;
      store_capture <= capture_normalize;
    end
  end

  always_ff @(posedge clk) begin
    store_step   <= step;
    store_slot   <= normalize_slot;
    store_level  <= level2;
    store_metric <= alpha;
  end

  logic [11:0] best_difference;
  logic [11:0] best;

  assign best_difference = store_level[0] - store_level[1];
  assign best            = best_difference[11] ? store_level[1] : store_level[0];

  // Distance below the best state, saturated to 8 bits
  logic [63:0] distance;

  for (genvar s = 0; s < 8; s++) begin : g_distance
    logic [11:0] difference;
    assign difference           = best - store_metric[12 * s +: 12];
    assign distance[8 * s +: 8] = (difference[11:8] != 4'd0) ? 8'd255 : difference[7:0];
  end

  // BOUNDARY METRICS
  logic [4 * 64 - 1:0] boundary;  // constituent c, slot b in bits 64(2c+b)+63:64(2c+b)

  for (genvar c = 0; c < 2; c++) begin : g_constituent
    for (genvar b = 0; b < 2; b++) begin : g_slot
      logic boundary_clk;

      clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (store_capture && constituent == c[0] && store_slot == b[0]),
        .scan_en   (scan_en),
        .gated_clk (boundary_clk)
      );

      always_ff @(posedge boundary_clk) begin
        boundary[64 * (2 * c + b) +: 64] <= distance;
      end
    end
  end

  // WINDOW MEMORIES
  logic        window_read;
  logic [7:0]  window_step;
  logic        window_first;
  logic [7:0]  window_index;
  logic [63:0] window_rdata [2];
  logic [1:0]  window_write_select;
  logic [1:0]  window_read_select;

  assign window_write_select = {store_valid & store_step[6], store_valid & ~store_step[6]};
  assign window_read_select  = {window_read & window_step[6], window_read & ~window_step[6]};

  // The schedule keeps the forward write and backward read of one window apart
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((window_write_select & window_read_select) == 2'b00);
    end
  end

  sram_64x64 u_state_metric_0 (
    .clk       (clk),
    .test_mode (test_mode),
    .select    (window_write_select[0] | window_read_select[0]),
    .write     (window_write_select[0]),
    .address   (window_write_select[0] ? store_step[5:0] : window_step[5:0]),
    .wdata     (distance),
    .wmask     ({64{1'b1}}),
    .rdata     (window_rdata[0])
  );

  sram_64x64 u_state_metric_1 (
    .clk       (clk),
    .test_mode (test_mode),
    .select    (window_write_select[1] | window_read_select[1]),
    .write     (window_write_select[1]),
    .address   (window_write_select[1] ? store_step[5:0] : window_step[5:0]),
    .wdata     (distance),
    .wmask     ({64{1'b1}}),
    .rdata     (window_rdata[1])
  );

  // BACKWARD READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_read <= 1'b0;
    end else if (abort) begin
      window_read <= 1'b0;
    end else begin
      window_read <= backward_valid;
    end
  end

  always_ff @(posedge clk) begin
    window_step  <= backward_step;
    window_first <= backward_first;
    window_index <= backward_index;
  end

  logic [9:0]  read_systematic;
  logic [7:0]  read_parity;

  assign read_systematic = branch_read_data[17:8];
  assign read_parity     = branch_read_data[7:0];

  // Window 2 starts in state 0, windows 0 and 1 from the saved boundary
  logic [95:0] window_initial;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (window_step[7]) begin
        window_initial[12 * s +: 12] = (s == 0) ? 12'd0 : -12'd255;
      end else if (first_iteration) begin
        window_initial[12 * s +: 12] = 12'd0;
      end else begin
        window_initial[12 * s +: 12] = -{4'd0, boundary[64 * {constituent, window_step[6]} + 8 * s +: 8]};
      end
    end
  end

  logic        acs_valid;
  logic [7:0]  acs_step;
  logic        acs_first;
  logic [7:0]  acs_index;
  logic [9:0]  acs_systematic;
  logic [7:0]  acs_parity;
  logic [10:0] acs_sum;
  logic [95:0] acs_initial;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acs_valid <= 1'b0;
    end else if (abort) begin
      acs_valid <= 1'b0;
    end else begin
      acs_valid <= window_read;
    end
  end

  always_ff @(posedge clk) begin
    acs_step       <= window_step;
    acs_first      <= window_first;
    acs_index      <= window_index;
    acs_systematic <= read_systematic;
    acs_parity     <= read_parity;
    acs_sum        <= {read_systematic[9], read_systematic} + {{3{read_parity[7]}}, read_parity};
    acs_initial    <= window_initial;
  end

  // BACKWARD RECURSION
  logic [95:0] source_metric;

  acs_backward u_acs_backward (
    .clk               (clk),
    .enable            (acs_valid),
    .window_first      (acs_first),
    .initial_metric    (acs_initial),
    .branch_systematic (acs_systematic),
    .branch_parity     (acs_parity),
    .branch_sum        (acs_sum),
    .source_metric     (source_metric),
    .metric            (beta)
  );

  // Steps 64 and 128 end windows 1 and 2, and their metrics start windows 0 and 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_load      <= 1'b0;
      capture_normalize <= 1'b0;
    end else if (abort) begin
      capture_load      <= 1'b0;
      capture_normalize <= 1'b0;
    end else begin
      capture_load      <= acs_valid && (acs_step == 8'd64 || acs_step == 8'd128);
      capture_normalize <= capture_load;
    end
  end

  always_ff @(posedge clk) begin
    capture_slot   <= acs_step[7];
    normalize_slot <= capture_slot;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(capture_load && (step_valid || data_valid)));
      assert (!(capture_normalize && step_valid));
    end
  end

  // TRANSITION METRICS
  logic        sum_valid;
  logic        sum_tail;
  logic        sum_memory;
  logic [7:0]  sum_index;
  logic [9:0]  sum_systematic;
  logic [95:0] sum_beta;
  logic [95:0] sum_beta_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (abort) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= acs_valid;
    end
  end

  // The parity term is added to every next-state metric ahead of the sums
  always_ff @(posedge clk) begin
    sum_tail       <= acs_step >= 8'd144;
    sum_memory     <= acs_step[6];
    sum_index      <= acs_index;
    sum_systematic <= acs_systematic;
    sum_beta       <= source_metric;
    for (int s = 0; s < 8; s++) begin
      sum_beta_parity[12 * s +: 12] <= source_metric[12 * s +: 12] + {{4{acs_parity[7]}}, acs_parity};
    end
  end

  logic [63:0] stored_alpha;

  assign stored_alpha = window_rdata[sum_memory];

  // Per input bit, the best of each pair of states (0 1, 2 3, 4 5, 6 7)
  logic [11:0] transition_metric [2][8];
  logic [11:0] pair_best [2][4];

  for (genvar u = 0; u < 2; u++) begin : g_bit
    for (genvar s = 0; s < 8; s++) begin : g_transition
      localparam int A1 = (s >> 2) & 1;
      localparam int A2 = (s >> 1) & 1;
      localparam int A3 = s & 1;
      localparam int FEEDBACK = u ^ A2 ^ A3;
      localparam int TO = (FEEDBACK << 2) | (A1 << 1) | A2;
      localparam int PARITY = FEEDBACK ^ A1 ^ A3;

      if (PARITY == 0) begin : g_parity
        assign transition_metric[u][s] = sum_beta_parity[12 * TO +: 12] - {4'd0, stored_alpha[8 * s +: 8]};
      end else begin : g_plain
        assign transition_metric[u][s] = sum_beta[12 * TO +: 12] - {4'd0, stored_alpha[8 * s +: 8]};
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_pair
      logic [11:0] difference;
      assign difference      = transition_metric[u][2 * i] - transition_metric[u][2 * i + 1];
      assign pair_best[u][i] = difference[11] ? transition_metric[u][2 * i + 1] : transition_metric[u][2 * i];
    end
  end

  logic        pair_valid;
  logic        pair_tail;
  logic [7:0]  pair_index;
  logic [9:0]  pair_systematic;
  logic [11:0] pair_metric [2][4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (abort) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_tail       <= sum_tail;
    pair_index      <= sum_index;
    pair_systematic <= sum_systematic;
    pair_metric     <= pair_best;
  end

  // BEST TRANSITION OF EACH BIT
  logic [11:0] bit_best [2];

  for (genvar u = 0; u < 2; u++) begin : g_best
    logic [11:0] difference0;
    logic [11:0] difference1;
    logic [11:0] difference2;
    logic [11:0] upper;
    logic [11:0] lower;

    assign difference0 = pair_metric[u][0] - pair_metric[u][1];
    assign lower       = difference0[11] ? pair_metric[u][1] : pair_metric[u][0];
    assign difference1 = pair_metric[u][2] - pair_metric[u][3];
    assign upper       = difference1[11] ? pair_metric[u][3] : pair_metric[u][2];
    assign difference2 = lower - upper;
    assign bit_best[u] = difference2[11] ? upper : lower;
  end

  logic        best_valid;
  logic        best_tail;
  logic [7:0]  best_index;
  logic [9:0]  best_systematic;
  logic [11:0] best_metric [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (abort) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    best_tail       <= pair_tail;
    best_index      <= pair_index;
    best_systematic <= pair_systematic;
    best_metric     <= bit_best;
  end

  // EXTRINSIC VALUE
  logic        value_valid;
  logic        value_tail;
  logic [7:0]  value_index;
  logic [9:0]  value_systematic;
  logic [11:0] value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else if (abort) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= best_valid;
    end
  end

  always_ff @(posedge clk) begin
    value_tail       <= best_tail;
    value_index      <= best_index;
    value_systematic <= best_systematic;
    value            <= best_metric[0] - best_metric[1];
  end

  // SCALING AND DECISION
  logic [13:0] tripled;
  logic [11:0] scaled;
  logic [8:0]  saturated;
  logic [12:0] posterior;

  assign tripled   = {{2{value[11]}}, value} + {value[11], value, 1'b0} + 14'd2;
  assign scaled    = tripled[13:2];
  assign posterior = {{3{value_systematic[9]}}, value_systematic} + {value[11], value};

  always_comb begin
    if (!scaled[11] && scaled[10:8] != 3'd0) begin
      saturated = 9'd255;
    end else if (scaled[11] && (scaled[10:8] != 3'b111 || scaled[7:0] == 8'd0)) begin
      saturated = -9'd255;
    end else begin
      saturated = scaled[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extrinsic_write <= 1'b0;
      decision_write  <= 1'b0;
    end else if (abort) begin
      extrinsic_write <= 1'b0;
      decision_write  <= 1'b0;
    end else begin
      extrinsic_write <= value_valid & ~value_tail;
      decision_write  <= value_valid & ~value_tail & decision_enable;
    end
  end

  always_ff @(posedge clk) begin
    extrinsic_address <= value_index;
    extrinsic_wdata   <= {7'd0, saturated};
    decision_index    <= value_index;
    decision_bit      <= posterior[12];
  end

endmodule
