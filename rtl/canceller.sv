// Re-encodes, remodulates and subtracts a decoded burst from its slot.
module canceller (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic         abort,
  output logic         done,
  input  logic [2:0]   stream,
  input  logic         half,
  input  logic [7:0]   offset,
  input  logic [7:0]   amplitude,
  input  logic [15:0]  phase,
  input  logic [15:0]  freq,
  input  logic [143:0] info_bits,

  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [2:0]   req_stream,
  output logic         req_half,
  output logic [7:0]   req_word,
  output logic [63:0]  req_wdata,
  input  logic         rsp_valid,
  input  logic [63:0]  rsp_data
);

  logic busy;
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (start | busy | done),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // REPLICA
  logic        dibit_take;
  logic [1:0]  dibit;
  logic        replica_take;
  logic        replica_valid;
  logic [71:0] replica;

  turbo_encoder u_turbo_encoder (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .start     (start),
    .advance   (dibit_take),
    .info_bits (info_bits),
    .dibit     (dibit)
  );

  remodulator u_remodulator (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .load          (start),
    .advance       (busy),
    .phase         (phase),
    .freq          (freq),
    .amplitude     (amplitude),
    .offset        (offset),
    .dibit_take    (dibit_take),
    .dibit         (dibit),
    .replica_take  (replica_take),
    .replica_valid (replica_valid),
    .replica       (replica)
  );

  // REQUEST ORDER
  // R0, R1, R2, then a write and a read in turn while reads remain: a read
  // goes while it is fewer than three words ahead of the writes.
  logic [7:0] first_word;
  logic [6:0] word_count;
  logic [6:0] reads_issued;
  logic [6:0] writes_issued;
  logic       read_next;
  logic       write_ready;
  logic       request_free;
  logic       load_read;
  logic       load_write;
  logic       last_write;
  logic [1:0] buffered;

  assign read_next    = (reads_issued < word_count) && (reads_issued < writes_issued + 7'd3);
  assign write_ready  = (buffered != 2'd0) && replica_valid;
  assign request_free = !req_valid || req_ready;
  assign load_read    = busy && request_free && read_next;
  assign load_write   = busy && request_free && !read_next && (writes_issued < word_count) && write_ready;
  assign replica_take = load_write;
  assign last_write   = req_valid && req_ready && req_write && (req_word == first_word + {1'b0, word_count} - 8'd1);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      req_valid <= 1'b0;
    end else if (abort) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      req_valid <= 1'b0;
    end else if (start) begin
      busy      <= 1'b1;
      done      <= 1'b0;
      req_valid <= 1'b1;
    end else begin
      done <= busy && last_write;
      if (busy && last_write) begin
        busy <= 1'b0;
      end
      if (load_read || load_write) begin
        req_valid <= 1'b1;
      end else if (req_ready) begin
        req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      req_stream    <= stream;
      req_half      <= half;
      req_write     <= 1'b0;
      req_word      <= {2'd0, offset[7:2]};
      first_word    <= {2'd0, offset[7:2]};
      word_count    <= (offset[1:0] == 2'd0) ? 7'd92 : 7'd93;
      reads_issued  <= 7'd1;
      writes_issued <= 7'd0;
    end else if (load_read) begin
      req_write    <= 1'b0;
      req_word     <= first_word + {1'b0, reads_issued};
      reads_issued <= reads_issued + 7'd1;
    end else if (load_write) begin
      req_write     <= 1'b1;
      req_word      <= first_word + {1'b0, writes_issued};
      writes_issued <= writes_issued + 7'd1;
    end
  end

  // READ DATA, REGISTERED ON ARRIVAL
  // Only reads accepted three cycles before in this run are taken, so the
  // responses of an abandoned cancellation never enter the buffer.
  logic [2:0]  in_flight;
  logic        push;
  logic [63:0] read_data [3];
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic [63:0] old_word;

  assign push     = rsp_valid && in_flight[2];
  assign old_word = read_data[read_slot];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight  <= 3'd0;
      write_slot <= 2'd0;
      read_slot  <= 2'd0;
      buffered   <= 2'd0;
    end else if (abort || start) begin
      in_flight  <= 3'd0;
      write_slot <= 2'd0;
      read_slot  <= 2'd0;
      buffered   <= 2'd0;
    end else begin
      in_flight <= {in_flight[1:0], req_valid && req_ready && !req_write};
      if (push) begin
        write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
      end
      if (load_write) begin
        read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
      end
      buffered <= buffered + {1'b0, push} - {1'b0, load_write};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push) begin
      read_data[write_slot] <= rsp_data;
    end
  end

  // SUBTRACTION, SATURATED TO 8 BITS
  logic [63:0] new_word;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic signed [9:0] old_i;
      logic signed [9:0] old_q;
      logic signed [9:0] new_i;
      logic signed [9:0] new_q;
      old_i = 10'(signed'(old_word[16 * j +: 8]));
      old_q = 10'(signed'(old_word[16 * j + 8 +: 8]));
      new_i = old_i - 10'(signed'(replica[18 * j +: 9]));
      new_q = old_q - 10'(signed'(replica[18 * j + 9 +: 9]));
      if (new_i > 10'sd127) begin
        new_word[16 * j +: 8] = 8'h7F;
      end else if (new_i < -10'sd128) begin
        new_word[16 * j +: 8] = 8'h80;
      end else begin
        new_word[16 * j +: 8] = new_i[7:0];
      end
      if (new_q > 10'sd127) begin
        new_word[16 * j + 8 +: 8] = 8'h7F;
      end else if (new_q < -10'sd128) begin
        new_word[16 * j + 8 +: 8] = 8'h80;
      end else begin
        new_word[16 * j + 8 +: 8] = new_q[7:0];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      req_wdata <= 64'd0;
    end else if (load_read) begin
      req_wdata <= 64'd0;
    end else if (load_write) begin
      req_wdata <= new_word;
    end
  end

endmodule
