// Decision register and CRC-16/CCITT check, eight bits a cycle.
module crc_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         abort,
  input  logic         bit_write,
  input  logic [7:0]   bit_index,
  input  logic         bit_value,
  input  logic         start,
  output logic         done,
  output logic         pass,
  output logic [143:0] info_bits
);

  logic        running;
  logic [3:0]  count;
  logic [3:0]  byte_number;
  logic [15:0] remainder;
  logic [7:0]  data_byte;
  logic [15:0] previous;
  logic [15:0] next_remainder;

  // DECISIONS
  always_ff @(posedge clk) begin
    if (bit_write) begin
      info_bits[8'd143 - bit_index] <= bit_value;
    end
  end

  // CRC, MOST SIGNIFICANT BIT FIRST
  assign byte_number = start ? 4'd0 : count;
  assign data_byte   = info_bits[8'd143 - {byte_number, 3'd0} -: 8];
  assign previous    = start ? 16'hffff : remainder;

  always_comb begin
    next_remainder = previous;
    for (int i = 7; i >= 0; i--) begin
      if (next_remainder[15] ^ data_byte[i]) begin
        next_remainder = {next_remainder[14:0], 1'b0} ^ 16'h1021;
      end else begin
        next_remainder = {next_remainder[14:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start | running) begin
      remainder <= next_remainder;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      count   <= 4'd0;
      done    <= 1'b0;
      pass    <= 1'b0;
    end else if (abort) begin
      running <= 1'b0;
      count   <= 4'd0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        count   <= 4'd1;
        pass    <= 1'b0;
      end else if (running) begin
        count <= count + 4'd1;
        if (count == 4'd15) begin
          running <= 1'b0;
          done    <= 1'b1;
          pass    <= next_remainder == info_bits[15:0];
        end
      end
    end
  end

endmodule
