// Engine schedule: streams, candidates, attempts, slot-buffer requests and counters.
module engine_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // SLOT STATE
  input  logic         strobe,
  input  logic         process_half,
  input  logic [7:0]   slot_number,
  input  logic [63:0]  process_count,

  // CONFIGURATION SNAPSHOT
  input  logic         cfg_valid,
  input  logic         cfg_enable,
  input  logic [7:0]   cfg_attempt_limit,

  // UNIT ARGUMENTS
  output logic [2:0]   unit_stream,
  output logic         unit_half,

  // SEARCH
  output logic         search_start,
  output logic         search_abort,
  output logic         search_clear_tried,
  output logic         search_cand_pop,
  input  logic         search_done,
  input  logic [3:0]   search_cand_count,
  input  logic [7:0]   search_cand_offset,
  input  logic [15:0]  search_cand_freq,

  // DEMODULATOR
  output logic         demod_start,
  output logic         demod_abort,
  output logic         demod_buffer,
  output logic [7:0]   demod_offset,
  output logic [15:0]  demod_freq,
  input  logic         demod_done,
  input  logic [7:0]   demod_est_amplitude,
  input  logic [15:0]  demod_est_phase,
  input  logic [15:0]  demod_est_freq,

  // DECODER
  output logic         decode_start,
  output logic         decode_abort,
  output logic         decode_buffer,
  input  logic         decode_done,
  input  logic         decode_crc_pass,
  input  logic [15:0]  decode_crc,

  // CANCELLER
  output logic         cancel_start,
  output logic         cancel_abort,
  output logic [7:0]   cancel_offset,
  output logic [7:0]   cancel_amplitude,
  output logic [15:0]  cancel_phase,
  output logic [15:0]  cancel_freq,
  input  logic         cancel_done,

  // MESSAGE
  output logic         msg_valid,
  input  logic         msg_ready,
  output logic [7:0]   msg_slot,
  output logic [7:0]   msg_offset,
  output logic [7:0]   msg_amplitude,

  // UNIT REQUESTS
  input  logic         search_req_valid,
  output logic         search_req_ready,
  input  logic [2:0]   search_req_stream,
  input  logic         search_req_half,
  input  logic [7:0]   search_req_word,
  input  logic         demod_req_valid,
  output logic         demod_req_ready,
  input  logic [2:0]   demod_req_stream,
  input  logic         demod_req_half,
  input  logic [7:0]   demod_req_word,
  input  logic         cancel_req_valid,
  output logic         cancel_req_ready,
  input  logic         cancel_req_write,
  input  logic [2:0]   cancel_req_stream,
  input  logic         cancel_req_half,
  input  logic [7:0]   cancel_req_word,
  input  logic [63:0]  cancel_req_wdata,
  output logic         search_rsp_valid,
  output logic         demod_rsp_valid,
  output logic         cancel_rsp_valid,
  output logic [63:0]  rsp_data,

  // SLOT PORTS
  output logic [3:0]   port_req_valid,
  input  logic [3:0]   port_req_ready,
  input  logic [3:0]   port_ready_next,
  output logic         port_req_write,
  output logic         port_req_odd,
  output logic         port_req_half,
  output logic [7:0]   port_req_word,
  output logic [63:0]  port_req_wdata,
  input  logic [255:0] port_rsp_data,

  // EVENTS AND COUNTERS
  input  logic         message_sent,
  input  logic [7:0]   overrun,
  output logic         abandoned,
  output logic [31:0]  stat_messages,
  output logic [31:0]  stat_attempts,
  output logic [31:0]  stat_abandoned,
  output logic [31:0]  stat_overruns,
  output logic [31:0]  stat_busy
);

  typedef enum logic [2:0] {
    IDLE,
    CONFIG,
    STREAM,
    SEARCH,
    DEMOD,
    DECODE,
    MESSAGE,
    CANCEL
  } state_t;

  localparam logic [1:0] OWNER_SEARCH = 2'd1;
  localparam logic [1:0] OWNER_DEMOD  = 2'd2;
  localparam logic [1:0] OWNER_CANCEL = 2'd3;
  localparam int         TABLE_SIZE   = 4;

  state_t     state;
  logic [7:0] slot_number_held;

  // CLOCK GATE
  logic       gated_clk;
  logic       response_pending;
  logic [7:0] overrun_pending;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    ((state != IDLE) | strobe | message_sent | (|overrun) | (overrun_pending != 8'd0) | response_pending | abandoned),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // STREAM STATUS
  logic [7:0] stream_count;
  logic       stream_active;
  logic       last_stream;
  logic [7:0] attempts;
  logic       attempts_left;
  logic       spare_candidate;
  logic       spec_running;
  logic       spec_ready;
  logic       in_flight;
  logic       list_full;

  assign stream_count    = process_count[8*unit_stream +: 8];
  assign stream_active   = (stream_count != 8'd0) & (cfg_attempt_limit != 8'd0);
  assign last_stream     = (unit_stream == 3'd7);
  assign attempts_left   = (attempts < cfg_attempt_limit);
  assign spare_candidate = (search_cand_count != 4'd0);

  // CANDIDATE RECORDS
  // The decoding candidate's offset and estimates sit in registers of
  // their own, which drive the canceller and the header without a
  // multiplexer. Those of the speculative candidate wait beside them.
  logic [7:0]  spare_offset;
  logic [7:0]  spare_amplitude;
  logic [15:0] spare_phase;
  logic [15:0] spare_freq;

  assign msg_slot      = slot_number_held;
  assign msg_offset    = cancel_offset;
  assign msg_amplitude = cancel_amplitude;
  assign demod_buffer  = ~decode_buffer;

  // REPEAT TABLE
  // A pass is not sent again when its CRC and offset (within one sample)
  // match one of the last four messages sent from the stream in this slot.
  logic                  table_valid  [TABLE_SIZE];
  logic [15:0]           table_crc    [TABLE_SIZE];
  logic [7:0]            table_offset [TABLE_SIZE];
  logic [1:0]            table_next;
  logic [TABLE_SIZE-1:0] table_match;
  logic                  repeat_pass;

  for (genvar i = 0; i < TABLE_SIZE; i++) begin : g_table
    logic [7:0] distance;

    assign distance       = msg_offset - table_offset[i];
    assign table_match[i] = table_valid[i] & (table_crc[i] == decode_crc) & ((distance == 8'd0) | (distance == 8'd1) | (distance == 8'hff));
  end

  // The comparison is registered, and is ready in the message cycle because
  // the decoder's bits and the table are stable from its done cycle on.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_pass <= 1'b0;
    end else begin
      repeat_pass <= |table_match;
    end
  end

  assign msg_valid = (state == MESSAGE) & ~repeat_pass & ~strobe;

  // SCHEDULE
  logic       message_done;
  logic       spec_allowed;
  logic       spec_finished;

  assign message_done  = (state == MESSAGE) & ~strobe & (repeat_pass | msg_ready);
  assign spec_allowed  = ({1'b0, attempts} + 9'd1 < {1'b0, cfg_attempt_limit}) & spare_candidate;
  assign spec_finished = spec_ready | demod_done;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= IDLE;
      unit_stream        <= 3'd0;
      unit_half          <= 1'b0;
      slot_number_held   <= 8'd0;
      attempts           <= 8'd0;
      decode_buffer      <= 1'b1;
      spec_running       <= 1'b0;
      spec_ready         <= 1'b0;
      in_flight          <= 1'b0;
      list_full          <= 1'b0;
      search_start       <= 1'b0;
      search_abort       <= 1'b0;
      search_clear_tried <= 1'b0;
      search_cand_pop    <= 1'b0;
      demod_start        <= 1'b0;
      demod_abort        <= 1'b0;
      decode_start       <= 1'b0;
      decode_abort       <= 1'b0;
      cancel_start       <= 1'b0;
      cancel_abort       <= 1'b0;
      abandoned          <= 1'b0;
    end else begin
      search_start    <= 1'b0;
      search_abort    <= 1'b0;
      search_cand_pop <= 1'b0;
      demod_start     <= 1'b0;
      demod_abort     <= 1'b0;
      decode_start    <= 1'b0;
      decode_abort    <= 1'b0;
      cancel_start    <= 1'b0;
      cancel_abort    <= 1'b0;
      abandoned       <= 1'b0;

      if (strobe) begin
        // Abandon the slot at once; a message already in the output is sent.
        state        <= CONFIG;
        search_abort <= 1'b1;
        demod_abort  <= 1'b1;
        decode_abort <= 1'b1;
        cancel_abort <= 1'b1;
        abandoned    <= in_flight;
        in_flight    <= 1'b0;
        spec_running <= 1'b0;
        spec_ready   <= 1'b0;
      end else begin
        case (state)
          CONFIG: begin
            unit_stream      <= 3'd0;
            unit_half        <= process_half;
            slot_number_held <= slot_number;
            if (cfg_valid) begin
              state <= cfg_enable ? STREAM : IDLE;
            end
          end

          STREAM: begin
            attempts      <= 8'd0;
            decode_buffer <= 1'b1;
            if (stream_active) begin
              state              <= SEARCH;
              search_start       <= 1'b1;
              search_clear_tried <= 1'b1;
            end else if (last_stream) begin
              state <= IDLE;
            end else begin
              unit_stream <= unit_stream + 3'd1;
            end
          end

          SEARCH: begin
            if (search_done) begin
              list_full <= (search_cand_count == 4'd8);
              if (spare_candidate) begin
                state           <= DEMOD;
                demod_start     <= 1'b1;
                search_cand_pop <= 1'b1;
              end else if (last_stream) begin
                state <= IDLE;
              end else begin
                state       <= STREAM;
                unit_stream <= unit_stream + 3'd1;
              end
            end
          end

          DEMOD: begin
            if (demod_done) begin
              state           <= DECODE;
              decode_start    <= 1'b1;
              decode_buffer   <= ~decode_buffer;
              attempts        <= attempts + 8'd1;
              in_flight       <= 1'b1;
              spec_running    <= spec_allowed;
              demod_start     <= spec_allowed;
              search_cand_pop <= spec_allowed;
            end
          end

          DECODE: begin
            if (demod_done) begin
              spec_running <= 1'b0;
              spec_ready   <= 1'b1;
            end
            if (decode_done & decode_crc_pass) begin
              state        <= MESSAGE;
              demod_abort  <= spec_running & ~demod_done;
              spec_running <= 1'b0;
              spec_ready   <= 1'b0;
            end else if (decode_done & spec_finished) begin
              decode_start    <= 1'b1;
              decode_buffer   <= ~decode_buffer;
              attempts        <= attempts + 8'd1;
              spec_ready      <= 1'b0;
              spec_running    <= spec_allowed;
              demod_start     <= spec_allowed;
              search_cand_pop <= spec_allowed;
            end else if (decode_done & spec_running) begin
              state     <= DEMOD;
              in_flight <= 1'b0;
            end else if (decode_done & attempts_left & list_full) begin
              // Offsets past the eighth may still be above the threshold.
              state              <= SEARCH;
              in_flight          <= 1'b0;
              search_start       <= 1'b1;
              search_clear_tried <= 1'b0;
            end else if (decode_done) begin
              in_flight <= 1'b0;
              if (last_stream) begin
                state <= IDLE;
              end else begin
                state       <= STREAM;
                unit_stream <= unit_stream + 3'd1;
              end
            end
          end

          MESSAGE: begin
            if (message_done) begin
              in_flight <= 1'b0;
              if (attempts_left) begin
                state        <= CANCEL;
                cancel_start <= 1'b1;
              end else if (last_stream) begin
                state <= IDLE;
              end else begin
                state       <= STREAM;
                unit_stream <= unit_stream + 3'd1;
              end
            end
          end

          CANCEL: begin
            if (cancel_done) begin
              state              <= SEARCH;
              search_start       <= 1'b1;
              search_clear_tried <= 1'b1;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // CANDIDATE ARGUMENTS AND RECORDS
  logic take_candidate;
  logic first_estimates;
  logic spare_estimates;
  logic spare_decode;

  assign take_candidate  = ~strobe & (((state == SEARCH) & search_done & spare_candidate)
                                    | ((state == DEMOD) & demod_done & spec_allowed)
                                    | ((state == DECODE) & decode_done & ~decode_crc_pass & spec_finished & spec_allowed));
  assign first_estimates = ~strobe & (state == DEMOD) & demod_done;
  assign spare_estimates = ~strobe & (state == DECODE) & demod_done;
  assign spare_decode    = ~strobe & (state == DECODE) & decode_done & ~decode_crc_pass & spec_finished;

  always_ff @(posedge gated_clk) begin
    if (take_candidate) begin
      demod_offset <= search_cand_offset;
      demod_freq   <= search_cand_freq;
    end
    if (spare_estimates) begin
      spare_offset    <= demod_offset;
      spare_amplitude <= demod_est_amplitude;
      spare_phase     <= demod_est_phase;
      spare_freq      <= demod_est_freq;
    end
    // A speculative demodulation that ends with the decode goes straight in
    if (first_estimates | (spare_decode & demod_done)) begin
      cancel_offset    <= demod_offset;
      cancel_amplitude <= demod_est_amplitude;
      cancel_phase     <= demod_est_phase;
      cancel_freq      <= demod_est_freq;
    end else if (spare_decode) begin
      cancel_offset    <= spare_offset;
      cancel_amplitude <= spare_amplitude;
      cancel_phase     <= spare_phase;
      cancel_freq      <= spare_freq;
    end
  end

  // REPEAT TABLE UPDATE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_next <= 2'd0;
      for (int i = 0; i < TABLE_SIZE; i++) begin
        table_valid[i] <= 1'b0;
      end
    end else if (state == STREAM) begin
      table_next <= 2'd0;
      for (int i = 0; i < TABLE_SIZE; i++) begin
        table_valid[i] <= 1'b0;
      end
    end else if (msg_valid & msg_ready) begin
      table_next              <= table_next + 2'd1;
      table_valid[table_next] <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (msg_valid & msg_ready) begin
      table_crc[table_next]    <= decode_crc;
      table_offset[table_next] <= msg_offset;
    end
  end

  // REQUEST FABRIC
  // Only the unit that the state selects reaches the slot ports, so an
  // aborted unit's last request is never accepted.
  logic       select_search;
  logic       select_demod;
  logic       select_cancel;
  logic       req_valid;
  logic [2:0] req_stream;
  logic       req_ready;
  logic [1:0] req_owner;

  assign select_search = (state == SEARCH);
  assign select_demod  = (state == DEMOD) | (state == DECODE);
  assign select_cancel = (state == CANCEL);

  always_comb begin
    req_valid      = 1'b0;
    req_stream     = 3'd0;
    req_owner      = 2'd0;
    port_req_write = 1'b0;
    port_req_half  = 1'b0;
    port_req_word  = 8'd0;
    port_req_wdata = cancel_req_wdata;
    if (select_search) begin
      req_valid     = search_req_valid;
      req_stream    = search_req_stream;
      req_owner     = OWNER_SEARCH;
      port_req_half = search_req_half;
      port_req_word = search_req_word;
    end else if (select_demod) begin
      req_valid     = demod_req_valid;
      req_stream    = demod_req_stream;
      req_owner     = OWNER_DEMOD;
      port_req_half = demod_req_half;
      port_req_word = demod_req_word;
    end else if (select_cancel) begin
      req_valid      = cancel_req_valid;
      req_stream     = cancel_req_stream;
      req_owner      = OWNER_CANCEL;
      port_req_write = cancel_req_write;
      port_req_half  = cancel_req_half;
      port_req_word  = cancel_req_word;
    end
  end

  // The slot ports' ready is rebuilt here one cycle ahead, so the units
  // take it from a register beside them rather than across the floorplan.
  // It follows the writers in every cycle, so it runs on the free clock.
  logic [3:0] port_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ready <= 4'hf;
    end else begin
      port_ready <= port_ready_next;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) port_ready == port_req_ready);

  assign port_req_odd     = req_stream[0];
  assign req_ready        = port_ready[req_stream[2:1]];
  assign search_req_ready = select_search & req_ready;
  assign demod_req_ready  = select_demod & req_ready;
  assign cancel_req_ready = select_cancel & req_ready;

  for (genvar b = 0; b < 4; b++) begin : g_port
    assign port_req_valid[b] = req_valid & (req_stream[2:1] == 2'(b));
  end

  // RESPONSE ROUTING
  // Read data returns exactly three cycles after acceptance; the owner
  // travels alongside, and an abort clears the owner's reads in flight.
  logic [1:0] owner_stage [3];
  logic       read_accept;
  logic       flush_all;
  logic       flush_demod;

  assign read_accept      = req_valid & req_ready & ~port_req_write;
  assign flush_all        = strobe;
  assign flush_demod      = (state == DECODE) & decode_done & decode_crc_pass;
  assign response_pending = (owner_stage[0] != 2'd0) | (owner_stage[1] != 2'd0) | (owner_stage[2] != 2'd0);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        owner_stage[i] <= 2'd0;
      end
    end else begin
      owner_stage[0] <= (read_accept & ~flush_all) ? req_owner : 2'd0;
      for (int i = 1; i < 3; i++) begin
        if (flush_all | (flush_demod & (owner_stage[i-1] == OWNER_DEMOD))) begin
          owner_stage[i] <= 2'd0;
        end else begin
          owner_stage[i] <= owner_stage[i-1];
        end
      end
    end
  end

  assign search_rsp_valid = (owner_stage[2] == OWNER_SEARCH);
  assign demod_rsp_valid  = (owner_stage[2] == OWNER_DEMOD);
  assign cancel_rsp_valid = (owner_stage[2] == OWNER_CANCEL);
  assign rsp_data         = port_rsp_data[63:0] | port_rsp_data[127:64] | port_rsp_data[191:128] | port_rsp_data[255:192];

  // COUNTERS
  // Overrun events wait in a vector and are counted one a cycle, so every
  // counter steps by one.
  logic [7:0] overrun_next;
  logic       overrun_count;

  assign overrun_next  = overrun_pending & (overrun_pending - 8'd1);
  assign overrun_count = (overrun_pending != 8'd0);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_pending <= 8'd0;
    end else begin
      overrun_pending <= overrun_next | overrun;
    end
  end

  // Each counter is two 16-bit halves. A flag remembers that the low half
  // is all ones, so the carry into the high half comes from a register and
  // the two incrementers work side by side.
  localparam int COUNTERS = 5;

  logic [COUNTERS-1:0] count_step;
  logic [15:0]         count_low  [COUNTERS];
  logic [15:0]         count_high [COUNTERS];
  logic                low_full   [COUNTERS];

  assign count_step = {(state != IDLE) & (state != CONFIG), overrun_count, abandoned, decode_start, message_sent};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_low[i]  <= 16'd0;
        count_high[i] <= 16'd0;
        low_full[i]   <= 1'b0;
      end else if (count_step[i]) begin
        count_low[i] <= count_low[i] + 16'd1;
        low_full[i]  <= (count_low[i] == 16'hfffe);
        if (low_full[i]) begin
          count_high[i] <= count_high[i] + 16'd1;
        end
      end
    end
  end

  assign stat_messages  = {count_high[0], count_low[0]};
  assign stat_attempts  = {count_high[1], count_low[1]};
  assign stat_abandoned = {count_high[2], count_low[2]};
  assign stat_overruns  = {count_high[3], count_low[3]};
  assign stat_busy      = {count_high[4], count_low[4]};

endmodule
