// Message FIFO and the m_axis output registers.
module message_out #(
  parameter int DEPTH = 2
) (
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

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  // CLOCK GATE
  logic gated_clk;
  logic [POINTER_BITS:0] fill;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (msg_valid | (fill != '0) | m_axis_tvalid | message_sent),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // FIFO
  logic [154:0]            entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [2:0]              beat;
  logic                    push;
  logic                    advance;
  logic                    pop;

  assign msg_ready = (fill != DEPTH[POINTER_BITS:0]);
  assign push      = msg_valid & msg_ready;

  // The output registers load whenever the sink takes the current beat,
  // so m_axis_tready drives their enable without a register in between.
  assign advance   = ~m_axis_tvalid | m_axis_tready;
  assign pop       = advance & (fill != '0) & (beat == 3'd4);

  always_ff @(posedge gated_clk) begin
    if (push) begin
      entry[write_pointer] <= {msg_slot, msg_stream, msg_offset, msg_amplitude, msg_words};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, pop};
    end
  end

  // OUTPUT REGISTERS
  logic [154:0] head;
  logic [31:0]  head_beat;

  assign head = entry[read_pointer];

  always_comb begin
    case (beat)
      3'd0:    head_beat = {head[154:147], 5'd0, head[146:128]};
      3'd1:    head_beat = head[127:96];
      3'd2:    head_beat = head[95:64];
      3'd3:    head_beat = head[63:32];
      default: head_beat = head[31:0];
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      beat          <= 3'd0;
      message_sent  <= 1'b0;
    end else begin
      message_sent <= m_axis_tvalid & m_axis_tlast & m_axis_tready;
      if (advance) begin
        m_axis_tvalid <= (fill != '0);
        m_axis_tlast  <= (fill != '0) & (beat == 3'd4);
        if (fill != '0) begin
          beat <= (beat == 3'd4) ? 3'd0 : beat + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata <= 32'd0;
    end else if (advance) begin
      m_axis_tdata <= head_beat;
    end
  end

endmodule
