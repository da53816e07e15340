// Message buffer and the m_axis output registers.
module message_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         msg_valid,
  output logic         msg_ready,
  input  logic [7:0]   msg_slot,
  input  logic [2:0]   msg_stream,
  input  logic [7:0]   msg_offset,
  input  logic [7:0]   msg_amplitude,
  input  logic [127:0] msg_words,      // word 0 in bits 127:96

  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  output logic         message_sent
);

  // CLOCK GATE
  logic gated_clk;
  logic held;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (msg_valid | held | m_axis_tvalid | message_sent),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // MESSAGE BUFFER
  // One message is held from its handshake until its last beat has moved
  // to the output registers; the engine waits while it is full.
  logic [154:0] message;
  logic [2:0]   beat;
  logic         push;
  logic         advance;
  logic         pop;

  assign msg_ready = ~held;
  assign push      = msg_valid & ~held;

  // The output registers load whenever the sink takes the current beat,
  // so m_axis_tready drives their enable without a register in between.
  assign advance   = ~m_axis_tvalid | m_axis_tready;
  assign pop       = advance & held & (beat == 3'd4);

  always_ff @(posedge gated_clk) begin
    if (push) begin
      message <= {msg_slot, msg_stream, msg_offset, msg_amplitude, msg_words};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= push | (held & ~pop);
    end
  end

  // OUTPUT REGISTERS
  logic [31:0] next_beat;

  always_comb begin
    case (beat)
      3'd0:    next_beat = {message[154:147], 5'd0, message[146:128]};
      3'd1:    next_beat = message[127:96];
      3'd2:    next_beat = message[95:64];
      3'd3:    next_beat = message[63:32];
      default: next_beat = message[31:0];
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tdata  <= 32'd0;
      beat          <= 3'd0;
      message_sent  <= 1'b0;
    end else begin
      message_sent <= m_axis_tvalid & m_axis_tlast & m_axis_tready;
      if (advance) begin
        m_axis_tvalid <= held;
        m_axis_tlast  <= held & (beat == 3'd4);
        m_axis_tdata  <= next_beat;
        if (held) begin
          beat <= (beat == 3'd4) ? 3'd0 : beat + 3'd1;
        end
      end
    end
  end

endmodule
