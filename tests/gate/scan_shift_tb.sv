`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chain_shape::*;

  localparam int CHAINS = 8;
  localparam int APB_CHAIN = 7;
  localparam real HALF_PERIOD_NS = 20.0;  // 25 MHz shift clock

  // DESIGN PORTS
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [7:0]   s_axis_tready;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  // The reset pins stay inactive, so every flop starts unknown and only the
  // shift can give it a value.
  asmrx dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (pclk),
    .presetn       (1'b1),
    .s_axis_tdata  (256'd0),
    .s_axis_tvalid (8'd0),
    .s_axis_tready (s_axis_tready),
    .slot_strobe   (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b0),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  wire [LONGEST-1:0]        state [CHAINS];
  wire [MEMORY_ENABLES-1:0] memory_enable;

  scan_chain_map u_map (
    .state         (state),
    .memory_enable (memory_enable)
  );

  // PATTERNS
  // Every chain gets its own phase of one maximal-length sequence of
  // degree 12 (period 4095). Each run of 12 bits occurs once in a period,
  // so a chain that is short, long or out of order shows a wrong bit within
  // 12 consecutive comparisons, whatever flops it exchanges. The patterns
  // must stay shorter than the period.
  localparam int WINDOW = 12;
  localparam int SHIFTS = 2 * LONGEST + WINDOW;

  bit pattern [CHAINS][SHIFTS];

  initial assert (SHIFTS < 4095);

  initial begin
    logic [11:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 12'h001 + 12'(chain * 397);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        pattern[chain][shift] = lfsr[11];
        lfsr = {lfsr[10:0], lfsr[11] ^ lfsr[5] ^ lfsr[3] ^ lfsr[0]};
      end
    end
  end

  // CHECK RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $error("FAIL %s", what);
    end
  endtask

  // SHIFT
  // One clock runs while the other is held low. Scan data changes half a
  // period before each rising edge and is compared half a period after it.
  // scan_out is compared once the first bit has reached the last flop, and
  // every flop of the chain after each of the last WINDOW edges.
  int output_errors [CHAINS];
  int order_errors [CHAINS];
  int memory_enabled = 0;                  // edges with a memory port enabled

  // Flop p of a chain holds the bit shifted in p edges before the last one.
  function automatic int misplaced(input int chain, input int last_edge);
    int errors = 0;
    for (int position = 0; position < LENGTH[chain]; position++) begin
      if (state[chain][position] !== pattern[chain][last_edge - position]) begin
        if (errors < 3) begin
          $display("chain %0d: flop %0d holds %b after edge %0d, expected %b", chain, position,
                   state[chain][position], last_edge, pattern[chain][last_edge - position]);
        end
        errors++;
      end
    end
    return errors;
  endfunction

  task automatic shift(input bit apb_clock);
    for (int chain = 0; chain < CHAINS; chain++) begin
      output_errors[chain] = 0;
      order_errors[chain] = 0;
    end
    for (int edge_count = 0; edge_count < SHIFTS; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_count];
      end
      #(HALF_PERIOD_NS / 2.0);
      if (apb_clock) pclk = 1'b1; else clk = 1'b1;
      #(HALF_PERIOD_NS);
      if (apb_clock) pclk = 1'b0; else clk = 1'b0;
      #(HALF_PERIOD_NS / 2.0);
      if (memory_enable !== '0) begin
        if (memory_enabled == 0) begin
          $display("memory enables %b after edge %0d", memory_enable, edge_count);
        end
        memory_enabled++;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == APB_CHAIN) == apb_clock) begin
          if (edge_count >= LENGTH[chain] - 1 && scan_out[chain] !== pattern[chain][edge_count - LENGTH[chain] + 1]) begin
            if (output_errors[chain] < 3) begin
              $display("chain %0d: scan_out %b after edge %0d, expected %b", chain, scan_out[chain],
                       edge_count, pattern[chain][edge_count - LENGTH[chain] + 1]);
            end
            output_errors[chain]++;
          end
          if (edge_count >= SHIFTS - WINDOW) begin
            order_errors[chain] += misplaced(chain, edge_count);
          end
        end
      end
    end
  endtask

  // SEQUENCE
  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops", chain, LENGTH[chain]);
    end

    // The APB chain shifts first, then the core chains, so that the APB
    // chain is also seen to hold while clk runs.
    shift(1'b1);
    check(output_errors[APB_CHAIN] == 0, $sformatf("chain %0d: %0d wrong bits at scan_out", APB_CHAIN, output_errors[APB_CHAIN]));
    check(order_errors[APB_CHAIN] == 0, $sformatf("chain %0d: flops out of order, %0d wrong states", APB_CHAIN, order_errors[APB_CHAIN]));

    shift(1'b0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain != APB_CHAIN) begin
        check(output_errors[chain] == 0, $sformatf("chain %0d: %0d wrong bits at scan_out", chain, output_errors[chain]));
        check(order_errors[chain] == 0, $sformatf("chain %0d: flops out of order, %0d wrong states", chain, order_errors[chain]));
      end
    end
    check(misplaced(APB_CHAIN, SHIFTS - 1) == 0, $sformatf("chain %0d: flops changed while clk shifted", APB_CHAIN));

    // test_mode must hold every memory port disabled, so that the shift
    // cannot write the memories.
    check(memory_enabled == 0, $sformatf("a memory enable is not low after %0d of %0d edges", memory_enabled, 2 * SHIFTS));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
