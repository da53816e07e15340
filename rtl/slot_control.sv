// Slot strobe, slot halves and written-word counts of the eight streams.
module slot_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        slot_strobe,

  output logic        strobe,            // registered at the pin
  output logic        fill_half,
  output logic [31:0] slot_count,        // strobes since core reset

  input  logic [7:0]  word_written,
  input  logic [7:0]  word_half,
  output logic [63:0] process_count      // words in each stream's process half
);

  // PIN REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= slot_strobe;
    end
  end

  // CLOCK GATE
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (strobe | (|word_written)),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // HALVES AND SLOT NUMBER
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_half  <= 1'b0;
      slot_count <= 32'd0;
    end else if (strobe) begin
      fill_half  <= ~fill_half;
      slot_count <= slot_count + 32'd1;
    end
  end

  // WRITTEN-WORD COUNTS
  logic [7:0] count_half0 [8];
  logic [7:0] count_half1 [8];

  for (genvar s = 0; s < 8; s++) begin : g_stream
    logic clear0;
    logic clear1;
    logic increment0;
    logic increment1;

    // The strobe clears the half that starts filling; a word still waiting
    // at the strobe belongs to the other half and is counted there.
    assign clear0     = strobe & fill_half;
    assign clear1     = strobe & ~fill_half;
    assign increment0 = word_written[s] & ~word_half[s];
    assign increment1 = word_written[s] & word_half[s];

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_half0[s] <= 8'd0;
        count_half1[s] <= 8'd0;
      end else begin
        if (clear0) begin
          count_half0[s] <= 8'd0;
        end else if (increment0) begin
          count_half0[s] <= count_half0[s] + 8'd1;
        end
        if (clear1) begin
          count_half1[s] <= 8'd0;
        end else if (increment1) begin
          count_half1[s] <= count_half1[s] + 8'd1;
        end
      end
    end

    assign process_count[8*s +: 8] = fill_half ? count_half0[s] : count_half1[s];
  end

endmodule
