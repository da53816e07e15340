// Packs one stream's AXI4-Stream beats into slot-buffer words.
module sample_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic        strobe,          // registered slot strobe
  input  logic        fill_half,

  output logic        write_valid,
  output logic        write_next,      // write_valid of the next cycle
  output logic        write_half,
  output logic [6:0]  write_word,
  output logic [63:0] write_data,
  input  logic        write_grant,

  output logic        overrun
);

  localparam logic [7:0] SLOT_WORDS = 8'd128;

  // PIN REGISTERS
  // The data register loads only with a beat, as nothing reads it
  // otherwise. Its clock gate then takes the tvalid pin, which leaves the
  // gate about 5 ns.
  logic        beat_valid;
  logic [31:0] beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      beat_valid    <= 1'b0;
    end else begin
      s_axis_tready <= 1'b1;
      beat_valid    <= s_axis_tvalid & s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axis_tvalid & s_axis_tready) begin
      beat_data <= s_axis_tdata;
    end
  end

  // CLOCK GATE
  logic gated_clk;
  logic active;

  assign active = beat_valid | write_valid | strobe | overrun;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // PACKING
  logic        odd_beat;        // first beat of a word is held
  logic [31:0] held_beat;
  logic [7:0]  word_count;
  logic        overrun_seen;

  logic        slot_odd;
  logic [7:0]  slot_count;
  logic        slot_overrun;
  logic        slot_full;
  logic        complete;

  assign slot_odd     = strobe ? 1'b0 : odd_beat;
  assign slot_count   = strobe ? 8'd0 : word_count;
  assign slot_overrun = strobe ? 1'b0 : overrun_seen;
  assign slot_full    = (slot_count == SLOT_WORDS);
  assign complete     = beat_valid & ~slot_full & slot_odd;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_beat     <= 1'b0;
      word_count   <= 8'd0;
      overrun_seen <= 1'b0;
      overrun      <= 1'b0;
    end else begin
      overrun <= beat_valid & slot_full & ~slot_overrun;
      if (beat_valid & slot_full) begin
        odd_beat     <= 1'b0;
        word_count   <= slot_count;
        overrun_seen <= 1'b1;
      end else if (beat_valid) begin
        odd_beat     <= ~slot_odd;
        word_count   <= slot_count + {7'd0, slot_odd};
        overrun_seen <= slot_overrun;
      end else begin
        odd_beat     <= slot_odd;
        word_count   <= slot_count;
        overrun_seen <= slot_overrun;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (beat_valid & ~slot_odd) begin
      held_beat <= beat_data;
    end
  end

  // WORD REGISTER
  assign write_next = complete | (write_valid & ~write_grant);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (complete) begin
      write_data <= {beat_data, held_beat};
      write_word <= slot_count[6:0];
      write_half <= fill_half;
    end
  end

  // A word waits at most one cycle for its slot port, and the next one
  // takes two beats, so the register is always free when a word completes.
  assert property (@(posedge clk) disable iff (!rst_n) complete |-> (~write_valid | write_grant));

endmodule
