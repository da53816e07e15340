// Turbo decoder sequencer: eight iterations, extrinsic memory, addresses and CRC.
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

  localparam logic [7:0] LAST_CYCLE = 8'd220;

  // CLOCK GATE
  logic busy;
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (start | busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // HALF-ITERATION SEQUENCE
  logic       running;
  logic [3:0] half;
  logic [7:0] cycle;
  logic       crc_start;
  logic       half_end;

  assign half_end = running && cycle == LAST_CYCLE;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      running   <= 1'b0;
      half      <= 4'd0;
      cycle     <= 8'd0;
      crc_start <= 1'b0;
    end else if (abort) begin
      busy      <= 1'b0;
      running   <= 1'b0;
      half      <= 4'd0;
      cycle     <= 8'd0;
      crc_start <= 1'b0;
    end else begin
      crc_start <= half_end && half == 4'd15;
      if (start) begin
        busy    <= 1'b1;
        running <= 1'b1;
        half    <= 4'd0;
        cycle   <= 8'd0;
      end else if (half_end) begin
        cycle <= 8'd0;
        half  <= half + 4'd1;
        if (half == 4'd15) begin
          running <= 1'b0;
        end
      end else if (running) begin
        cycle <= cycle + 8'd1;
      end
      if (done) begin
        busy <= 1'b0;
      end
    end
  end

  logic constituent;

  assign constituent = half[0];

  // FORWARD ADDRESSES
  // The interleaver's index runs with the cycle count through the forward reads
  logic       forward_valid;
  logic       forward_info;
  logic [7:0] forward_step;
  logic [7:0] forward_permuted;
  logic [7:0] forward_index;

  assign forward_valid = running && cycle <= 8'd146;
  assign forward_info  = forward_step < 8'd144;
  assign forward_index = (constituent & forward_info) ? forward_permuted : forward_step;

  interleaver u_interleaver (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .start    (start | half_end),
    .advance  (forward_valid),
    .index    (forward_step),
    .permuted (forward_permuted)
  );

  assign llr_read    = forward_valid;
  assign llr_address = forward_index;

  // BACKWARD ADDRESSES
  // Windows 0, 1 and 2 read their branch inputs from cycles 67, 131 and 195.
  // The multiple 17 k mod 144 steps down with k, and pi(k) adds 108 for odd k.
  logic       backward_valid;
  logic       backward_first;
  logic [7:0] backward_step;
  logic [7:0] backward_multiple;
  logic [8:0] backward_odd_sum;
  logic [7:0] backward_permuted;

  assign backward_valid = running && cycle >= 8'd67 && cycle <= 8'd213;
  assign backward_first = running && (cycle == 8'd67 || cycle == 8'd131 || cycle == 8'd195);

  always_ff @(posedge gated_clk) begin
    if (cycle == 8'd66) begin
      backward_step     <= 8'd63;
      backward_multiple <= 8'd63;
    end else if (cycle == 8'd130) begin
      backward_step     <= 8'd127;
      backward_multiple <= 8'd143;
    end else if (cycle == 8'd194) begin
      backward_step     <= 8'd146;
      backward_multiple <= 8'd34;
    end else begin
      backward_step     <= backward_step - 8'd1;
      backward_multiple <= (backward_multiple < 8'd17) ? backward_multiple + 8'd127 : backward_multiple - 8'd17;
    end
  end

  assign backward_odd_sum  = {1'b0, backward_multiple} + 9'd108;
  assign backward_permuted = !backward_step[0] ? backward_multiple : (backward_odd_sum >= 9'd144) ? backward_odd_sum[7:0] - 8'd144 : backward_odd_sum[7:0];

  // EXTRINSIC MEMORY
  logic        apriori_enable;
  logic        apriori_read;
  logic [15:0] apriori_rdata;
  logic        extrinsic_write;
  logic [7:0]  extrinsic_address;
  logic [15:0] extrinsic_wdata;

  assign apriori_enable = half != 4'd0;
  assign apriori_read   = forward_valid & forward_info & apriori_enable;

  sram_2p_256x16 u_extrinsic (
    .clk           (gated_clk),
    .test_mode     (test_mode),
    .read_select   (apriori_read),
    .read_address  (forward_index),
    .rdata         (apriori_rdata),
    .write_select  (extrinsic_write),
    .write_address (extrinsic_address),
    .wdata         (extrinsic_wdata)
  );

  // Reads serve window w + 1 or later while writes serve window w
  always_ff @(posedge gated_clk) begin
    if (rst_n) begin
      assert (!(apriori_read && extrinsic_write && forward_index == extrinsic_address));
    end
  end

  // SISO
  logic       decision_write;
  logic [7:0] decision_index;
  logic       decision_bit;

  siso u_siso (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .abort             (abort),
    .constituent       (constituent),
    .apriori_enable    (apriori_enable),
    .first_iteration   (half[3:1] == 3'd0),
    .decision_enable   (half == 4'd15),
    .forward_valid     (forward_valid),
    .forward_step      (forward_step),
    .llr_rdata         (llr_rdata),
    .apriori_rdata     (apriori_rdata),
    .backward_valid    (backward_valid),
    .backward_first    (backward_first),
    .backward_step     (backward_step),
    .backward_index    (constituent ? backward_permuted : backward_step),
    .extrinsic_write   (extrinsic_write),
    .extrinsic_address (extrinsic_address),
    .extrinsic_wdata   (extrinsic_wdata),
    .decision_write    (decision_write),
    .decision_index    (decision_index),
    .decision_bit      (decision_bit)
  );

  // CRC
  crc_check u_crc_check (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .abort     (abort),
    .bit_write (decision_write),
    .bit_index (decision_index),
    .bit_value (decision_bit),
    .start     (crc_start),
    .done      (done),
    .pass      (crc_pass),
    .info_bits (info_bits)
  );

endmodule
