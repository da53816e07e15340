// Stand-in search, demodulator, decoder and canceller for the engine bench.
`timescale 1ns/1ps
// Each has the real unit's ports, a fixed latency and an outcome that depends
// only on the stream and the candidate offset (see tests/unit/gen_engine.py).
// They check the data they read: slot words carry their stream, beat index
// and slot tag, and LLR words carry the stream and offset of their candidate.

package engine_units_pkg;

  localparam int SEARCH_CYCLES = 150;
  localparam int DEMOD_CYCLES  = 60;
  localparam int DECODE_CYCLES = 200;
  localparam int CANCEL_CYCLES = 40;
  localparam int LLR_WORDS     = 8;
  localparam int CANCEL_WORDS  = 4;

  int errors = 0;

  function automatic int candidate(input int stream, input int index);
    int table_offsets [8][12] = '{
      '{10, 20, 30, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{5, 15, 25, 35, 45, 55, 65, 75, 85, 95, 105, 115},
      '{40, 41, 60, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{0, 144, 72, 73, 100, -1, -1, -1, -1, -1, -1, -1},
      '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{7, 8, 9, 11, 13, 17, 19, 23, 29, 31, -1, -1},
      '{50, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{1, 2, 3, 4, 6, -1, -1, -1, -1, -1, -1, -1}
    };
    return table_offsets[stream][index];
  endfunction

  function automatic bit passing(input int stream, input int offset);
    case ({stream[7:0], offset[7:0]})
      {8'd0, 8'd20}, {8'd1, 8'd65}, {8'd1, 8'd115}, {8'd2, 8'd40}, {8'd2, 8'd41},
      {8'd3, 8'd144}, {8'd3, 8'd0}, {8'd5, 8'd29}, {8'd5, 8'd31}, {8'd6, 8'd50},
      {8'd7, 8'd3}, {8'd7, 8'd6}: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [15:0] search_frequency(input int stream, input int offset);
    return 16'(offset * 100 + stream);
  endfunction

  function automatic logic [143:0] info_bits(input int stream, input int offset);
    logic [31:0] first;
    first = {8'hA5, 5'd0, 3'(stream), 8'(offset), 8'(offset) ^ 8'h5A};
    return {first, ~first, 32'h01010101 * 32'(stream), 32'h00010001 * 32'(offset), 8'(stream), 8'(offset >> 1)};
  endfunction

  // Slot word check: both beats carry the stream, their beat index and the
  // slot tag; a cancelled word has 0x8000 | offset in its low 16 bits.
  function automatic bit word_ok(input logic [63:0] word, input int stream, input int index, input logic [4:0] tag);
    bit ok;
    ok = (word[63:61] == 3'(stream)) & (word[60:56] == tag) & (word[55:48] == 8'(2 * index + 1)) & (word[47:32] == 16'(2 * index + 1));
    ok &= (word[31:29] == 3'(stream)) & (word[28:24] == tag) & (word[23:16] == 8'(2 * index));
    ok &= (word[15:0] == 16'(2 * index)) | word[15];
    return ok;
  endfunction

  function automatic void fail(input string unit, input string what);
    errors++;
    $display("MISS %s: %s", unit, what);
  endfunction

endpackage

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
  import engine_units_pkg::*;

  bit          busy = 0;
  int          cycle;
  int          responses;
  bit          tried [145];
  bit          cancelled [145];
  int          list [$];
  logic [4:0]  tag;
  bit          tag_seen;
  bit          zero_seen;

  assign req_write   = 1'b0;
  assign req_wdata   = 64'd0;
  assign req_stream  = stream;
  assign req_half    = half;
  assign cand_metric = 16'd0;

  always_comb begin
    cand_count  = 4'(list.size());
    cand_offset = 8'd0;
    cand_freq   = 16'd0;
    if (list.size() != 0) begin
      cand_offset = 8'(list[0]);
      cand_freq   = search_frequency(int'(stream), list[0]);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 0;
      done      <= 1'b0;
      req_valid <= 1'b0;
      req_word  <= 8'd0;
      list.delete();
      foreach (tried[i]) tried[i] = 0;
    end else begin
      done <= 1'b0;
      if (abort) begin
        busy      <= 0;
        req_valid <= 1'b0;
        list.delete();
      end else if (start) begin
        if (busy) fail("search", "start while busy");
        if (clear_tried) foreach (tried[i]) tried[i] = 0;
        foreach (cancelled[i]) cancelled[i] = 0;
        list.delete();
        busy      <= 1;
        cycle     <= 1;
        responses <= 0;
        tag_seen  <= 0;
        zero_seen <= 0;
        req_valid <= 1'b1;
        req_word  <= 8'd0;
      end else if (busy) begin
        cycle <= cycle + 1;
        if (req_valid & req_ready) begin
          if (req_word == 8'd127) req_valid <= 1'b0;
          req_word <= req_word + 8'd1;
        end
        if (rsp_valid) begin
          if (rsp_data == 64'd0) begin
            zero_seen <= 1;
          end else begin
            if (zero_seen) fail("search", $sformatf("stream %0d word %0d written after a zero word", stream, responses));
            if (tag_seen && !word_ok(rsp_data, int'(stream), responses, tag)) fail("search", $sformatf("stream %0d word %0d: %016h", stream, responses, rsp_data));
            if (!tag_seen && !word_ok(rsp_data, int'(stream), responses, rsp_data[28:24])) fail("search", $sformatf("stream %0d word %0d: %016h", stream, responses, rsp_data));
            if (!tag_seen) begin
              tag      <= rsp_data[28:24];
              tag_seen <= 1;
            end
            if (rsp_data[15]) cancelled[rsp_data[7:0]] = 1;
          end
          responses <= responses + 1;
        end
        // Stalls make a search late but never cut it short
        if (cycle >= SEARCH_CYCLES - 1 && responses == 128) begin
          for (int i = 0; i < 12; i++) begin
            int offset;
            offset = candidate(int'(stream), i);
            if (offset >= 0 && !tried[offset] && !cancelled[offset] && list.size() < 8) list.push_back(offset);
          end
          busy <= 0;
          done <= 1'b1;
        end
      end else if (cand_pop) begin
        if (list.size() == 0) fail("search", "pop of an empty list");
        else begin
          tried[list[0]] = 1;
          list.pop_front();
        end
      end
    end
  end

endmodule

module demod (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        abort,
  input  logic [2:0]  stream,
  input  logic        half,
  input  logic        llr_select,
  input  logic [7:0]  offset,
  input  logic [15:0] freq,
  input  logic [2:0]  kp_select,
  input  logic [2:0]  ki_select,
  output logic        done,
  output logic [7:0]  est_amplitude,
  output logic [15:0] est_phase,
  output logic [15:0] est_freq,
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
  output logic [31:0] llr_wmask
);
  import engine_units_pkg::*;

  bit busy = 0;
  int cycle;
  int reads;
  int responses;

  assign req_write  = 1'b0;
  assign req_wdata  = 64'd0;
  assign req_stream = stream;
  assign req_half   = half;
  assign llr_buffer = llr_select;
  assign llr_wmask  = 32'hffffffff;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 0;
      done      <= 1'b0;
      req_valid <= 1'b0;
      llr_write <= 1'b0;
    end else begin
      done      <= 1'b0;
      llr_write <= 1'b0;
      if (abort) begin
        busy      <= 0;
        req_valid <= 1'b0;
      end else if (start) begin
        if (busy) fail("demod", "start while busy");
        if (freq != search_frequency(int'(stream), int'(offset))) fail("demod", $sformatf("stream %0d offset %0d frequency %04h", stream, offset, freq));
        busy      <= 1;
        cycle     <= 1;
        reads     <= 0;
        responses <= 0;
        req_valid <= 1'b1;
        req_word  <= offset >> 2;
      end else if (busy) begin
        cycle <= cycle + 1;
        if (req_valid & req_ready) begin
          if (reads == LLR_WORDS - 1) req_valid <= 1'b0;
          reads    <= reads + 1;
          req_word <= req_word + 8'd1;
        end
        if (rsp_valid) begin
          if (rsp_data != 64'd0 && rsp_data[63:61] != stream) fail("demod", $sformatf("stream %0d read %016h", stream, rsp_data));
          llr_write   <= 1'b1;
          llr_address <= 8'(responses);
          llr_wdata   <= {8'(stream), offset, 8'(responses), 8'hC3};
          responses   <= responses + 1;
        end
        if (cycle >= DEMOD_CYCLES - 1 && responses == LLR_WORDS) begin
          est_amplitude <= 8'(3 * int'(offset) + int'(stream));
          est_phase     <= {offset, 5'd0, stream};
          est_freq      <= freq + 16'd1;
          busy <= 0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule

module turbo_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         start,
  input  logic         abort,
  output logic         done,
  output logic         crc_pass,
  output logic [143:0] info_bits,
  output logic         llr_read,
  output logic [7:0]   llr_address,
  input  logic [31:0]  llr_rdata
);
  import engine_units_pkg::*;

  bit          busy = 0;
  int          cycle;
  logic [31:0] first;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 0;
      done      <= 1'b0;
      llr_read  <= 1'b0;
      crc_pass  <= 1'b0;
      info_bits <= '0;
    end else begin
      done     <= 1'b0;
      llr_read <= 1'b0;
      if (abort) begin
        busy <= 0;
      end else if (start) begin
        if (busy) fail("decoder", "start while busy");
        busy  <= 1;
        cycle <= 1;
      end else if (busy) begin
        cycle <= cycle + 1;
        if (cycle <= LLR_WORDS) begin
          llr_read    <= 1'b1;
          llr_address <= 8'(cycle - 1);
        end
        // word k was presented in cycle k + 2 and is read back in cycle k + 4
        if (cycle == 4) begin
          first <= llr_rdata;
          if (llr_rdata[15:0] != 16'h00C3) fail("decoder", $sformatf("LLR word 0 is %08h", llr_rdata));
        end
        if (cycle > 4 && cycle <= LLR_WORDS + 3) begin
          if (llr_rdata != {first[31:16], 8'(cycle - 4), 8'hC3}) fail("decoder", $sformatf("LLR word %0d is %08h after %08h", cycle - 4, llr_rdata, first));
        end
        if (cycle == DECODE_CYCLES - 1) begin
          crc_pass  <= passing(int'(first[31:24]), int'(first[23:16]));
          info_bits <= engine_units_pkg::info_bits(int'(first[31:24]), int'(first[23:16]));
          busy <= 0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule

module canceller (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         abort,
  input  logic [2:0]   stream,
  input  logic         half,
  input  logic [7:0]   offset,
  input  logic [7:0]   amplitude,
  input  logic [15:0]  phase,
  input  logic [15:0]  freq,
  input  logic [143:0] info_bits,
  output logic         done,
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
  import engine_units_pkg::*;

  bit          busy = 0;
  int          cycle;
  int          requests;
  int          responses;
  logic [63:0] words [$];
  logic [7:0]  first_word;

  // The first word of the four carries the cancellation mark, at a place
  // that no two offsets of one stream share.
  assign first_word = 8'(int'(offset) % 125);
  assign req_stream = stream;
  assign req_half   = half;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 0;
      done      <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      done <= 1'b0;
      if (abort) begin
        busy      <= 0;
        req_valid <= 1'b0;
      end else if (start) begin
        if (busy) fail("canceller", "start while busy");
        if (amplitude != 8'(3 * int'(offset) + int'(stream)) || phase != {offset, 5'd0, stream} || freq != search_frequency(int'(stream), int'(offset)) + 16'd1)
          fail("canceller", $sformatf("stream %0d offset %0d estimates %02h %04h %04h", stream, offset, amplitude, phase, freq));
        if (info_bits != engine_units_pkg::info_bits(int'(stream), int'(offset))) fail("canceller", "information bits");
        busy      <= 1;
        cycle     <= 1;
        requests  <= 0;
        responses <= 0;
        words.delete();
        req_valid <= 1'b1;
        req_write <= 1'b0;
        req_word  <= first_word;
      end else if (busy) begin
        cycle <= cycle + 1;
        if (rsp_valid) begin
          words.push_back((responses == 0) ? {rsp_data[63:16], 8'h80, offset} : rsp_data);
          responses <= responses + 1;
        end
        if (req_valid & req_ready) begin
          requests <= requests + 1;
          if (requests == CANCEL_WORDS - 1) begin
            req_valid <= 1'b0;
          end else if (requests == 2 * CANCEL_WORDS - 1) begin
            req_valid <= 1'b0;
          end else begin
            req_word <= req_word + 8'd1;
          end
        end
        // writes start once every read has returned
        if (!req_valid && requests == CANCEL_WORDS && responses == CANCEL_WORDS) begin
          req_valid <= 1'b1;
          req_write <= 1'b1;
          req_word  <= first_word;
          req_wdata <= words[0];
        end
        if (req_valid & req_ready & req_write & (requests < 2 * CANCEL_WORDS - 1)) begin
          req_word  <= req_word + 8'd1;
          req_wdata <= words[requests - CANCEL_WORDS + 1];
        end
        if (cycle >= CANCEL_CYCLES - 1 && requests == 2 * CANCEL_WORDS) begin
          busy <= 0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
