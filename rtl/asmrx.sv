// ASMRX top: VDES ASM burst receiver with collision cancellation.
module asmrx #(
  parameter int SEARCH_LANES = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [255:0] s_axis_tdata,
  input  logic [7:0]   s_axis_tvalid,
  output logic [7:0]   s_axis_tready,
  input  logic         slot_strobe,

  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched by the flow.
  assign scan_out = 8'd0;

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reset_sync_apb (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // SLOT CONTROL
  logic        strobe;
  logic        fill_half;
  logic [31:0] slot_count;
  logic [7:0]  word_written;
  logic [7:0]  word_half;
  logic [63:0] process_count;

  slot_control u_slot_control (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .slot_strobe   (slot_strobe),
    .strobe        (strobe),
    .fill_half     (fill_half),
    .slot_count    (slot_count),
    .word_written  (word_written),
    .word_half     (word_half),
    .process_count (process_count)
  );

  // SAMPLE WRITERS
  logic        write_valid [8];
  logic        write_next  [8];
  logic        write_half  [8];
  logic [6:0]  write_word  [8];
  logic [63:0] write_data  [8];
  logic        write_grant [8];
  logic [7:0]  overrun;

  for (genvar s = 0; s < 8; s++) begin : g_writer
    sample_writer u_sample_writer (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .s_axis_tdata  (s_axis_tdata[32*s +: 32]),
      .s_axis_tvalid (s_axis_tvalid[s]),
      .s_axis_tready (s_axis_tready[s]),
      .strobe        (strobe),
      .fill_half     (fill_half),
      .write_valid   (write_valid[s]),
      .write_next    (write_next[s]),
      .write_half    (write_half[s]),
      .write_word    (write_word[s]),
      .write_data    (write_data[s]),
      .write_grant   (write_grant[s]),
      .overrun       (overrun[s])
    );

    assign word_written[s] = write_grant[s];
    assign word_half[s]    = write_half[s];
  end

  // SLOT PORTS AND SLOT BUFFERS
  logic [3:0]   port_req_valid;
  logic [3:0]   port_req_ready;
  logic [3:0]   port_ready_next;
  logic         port_req_write;
  logic         port_req_odd;
  logic         port_req_half;
  logic [7:0]   port_req_word;
  logic [63:0]  port_req_wdata;
  logic [3:0]   port_rsp_valid;
  logic [255:0] port_rsp_data;

  logic         slot_select  [4];
  logic         slot_write   [4];
  logic [8:0]   slot_address [4];
  logic [63:0]  slot_wdata   [4];
  logic [63:0]  slot_rdata   [4];

  for (genvar b = 0; b < 4; b++) begin : g_port
    slot_port u_slot_port (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .even_valid   (write_valid[2*b]),
      .even_next    (write_next[2*b]),
      .even_half    (write_half[2*b]),
      .even_word    (write_word[2*b]),
      .even_data    (write_data[2*b]),
      .even_grant   (write_grant[2*b]),
      .odd_valid    (write_valid[2*b+1]),
      .odd_next     (write_next[2*b+1]),
      .odd_half     (write_half[2*b+1]),
      .odd_word     (write_word[2*b+1]),
      .odd_data     (write_data[2*b+1]),
      .odd_grant    (write_grant[2*b+1]),
      .req_valid    (port_req_valid[b]),
      .req_ready    (port_req_ready[b]),
      .ready_next   (port_ready_next[b]),
      .req_write    (port_req_write),
      .req_odd      (port_req_odd),
      .req_half     (port_req_half),
      .req_word     (port_req_word),
      .req_wdata    (port_req_wdata),
      .rsp_valid    (port_rsp_valid[b]),
      .rsp_data     (port_rsp_data[64*b +: 64]),
      .process_half (~fill_half),
      .even_count   (process_count[16*b +: 8]),
      .odd_count    (process_count[16*b+8 +: 8]),
      .sram_select  (slot_select[b]),
      .sram_write   (slot_write[b]),
      .sram_address (slot_address[b]),
      .sram_wdata   (slot_wdata[b]),
      .sram_rdata   (slot_rdata[b])
    );
  end

  // The instance names of the slot buffers are fixed by the floorplan.
  sram_512x64 u_slot_buffer_0 (
    .clk       (clk),
    .test_mode (test_mode),
    .select    (slot_select[0]),
    .write     (slot_write[0]),
    .address   (slot_address[0]),
    .wdata     (slot_wdata[0]),
    .wmask     ({64{1'b1}}),
    .rdata     (slot_rdata[0])
  );

  sram_512x64 u_slot_buffer_1 (
    .clk       (clk),
    .test_mode (test_mode),
    .select    (slot_select[1]),
    .write     (slot_write[1]),
    .address   (slot_address[1]),
    .wdata     (slot_wdata[1]),
    .wmask     ({64{1'b1}}),
    .rdata     (slot_rdata[1])
  );

  sram_512x64 u_slot_buffer_2 (
    .clk       (clk),
    .test_mode (test_mode),
    .select    (slot_select[2]),
    .write     (slot_write[2]),
    .address   (slot_address[2]),
    .wdata     (slot_wdata[2]),
    .wmask     ({64{1'b1}}),
    .rdata     (slot_rdata[2])
  );

  sram_512x64 u_slot_buffer_3 (
    .clk       (clk),
    .test_mode (test_mode),
    .select    (slot_select[3]),
    .write     (slot_write[3]),
    .address   (slot_address[3]),
    .wdata     (slot_wdata[3]),
    .wmask     ({64{1'b1}}),
    .rdata     (slot_rdata[3])
  );

  // CONFIGURATION AND STATUS
  logic        cfg_valid;
  logic        cfg_enable;
  logic [15:0] cfg_threshold;
  logic [7:0]  cfg_attempt_limit;
  logic [2:0]  cfg_kp_select;
  logic [2:0]  cfg_ki_select;
  logic        message_sent;
  logic        abandoned;
  logic [31:0] stat_messages;
  logic [31:0] stat_attempts;
  logic [31:0] stat_abandoned;
  logic [31:0] stat_overruns;
  logic [31:0] stat_busy;

  apb_regs #(
    .SEARCH_LANES (SEARCH_LANES)
  ) u_apb_regs (
    .pclk              (pclk),
    .presetn           (apb_rst_n),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .irq               (irq),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .strobe            (strobe),
    .cfg_valid         (cfg_valid),
    .cfg_enable        (cfg_enable),
    .cfg_threshold     (cfg_threshold),
    .cfg_attempt_limit (cfg_attempt_limit),
    .cfg_kp_select     (cfg_kp_select),
    .cfg_ki_select     (cfg_ki_select),
    .event_message     (message_sent),
    .event_overrun     (|overrun),
    .event_abandoned   (abandoned),
    .count_messages    (stat_messages),
    .count_attempts    (stat_attempts),
    .count_abandoned   (stat_abandoned),
    .count_overruns    (stat_overruns),
    .count_busy        (stat_busy),
    .count_slots       (slot_count)
  );

  // ENGINE
  logic [2:0]   unit_stream;
  logic         unit_half;

  logic         search_start;
  logic         search_abort;
  logic         search_clear_tried;
  logic         search_cand_pop;
  logic         search_done;
  logic [3:0]   search_cand_count;
  logic [7:0]   search_cand_offset;
  logic [15:0]  search_cand_freq;
  logic [15:0]  search_cand_metric;

  logic         demod_start;
  logic         demod_abort;
  logic         demod_buffer;
  logic [7:0]   demod_offset;
  logic [15:0]  demod_freq;
  logic         demod_done;
  logic [7:0]   demod_est_amplitude;
  logic [15:0]  demod_est_phase;
  logic [15:0]  demod_est_freq;

  logic         decode_start;
  logic         decode_abort;
  logic         decode_buffer;
  logic         decode_done;
  logic         decode_crc_pass;
  logic [143:0] info_bits;
  logic [15:0]  decode_crc;
  logic [127:0] message_words;

  logic         cancel_start;
  logic         cancel_abort;
  logic [7:0]   cancel_offset;
  logic [7:0]   cancel_amplitude;
  logic [15:0]  cancel_phase;
  logic [15:0]  cancel_freq;
  logic         cancel_done;

  logic         msg_valid;
  logic         msg_ready;
  logic [7:0]   msg_slot;
  logic [7:0]   msg_offset;
  logic [7:0]   msg_amplitude;

  logic         search_req_valid;
  logic         search_req_ready;
  logic         search_req_write;
  logic [2:0]   search_req_stream;
  logic         search_req_half;
  logic [7:0]   search_req_word;
  logic [63:0]  search_req_wdata;
  logic         search_rsp_valid;
  logic         demod_req_valid;
  logic         demod_req_ready;
  logic         demod_req_write;
  logic [2:0]   demod_req_stream;
  logic         demod_req_half;
  logic [7:0]   demod_req_word;
  logic [63:0]  demod_req_wdata;
  logic         demod_rsp_valid;
  logic         cancel_req_valid;
  logic         cancel_req_ready;
  logic         cancel_req_write;
  logic [2:0]   cancel_req_stream;
  logic         cancel_req_half;
  logic [7:0]   cancel_req_word;
  logic [63:0]  cancel_req_wdata;
  logic         cancel_rsp_valid;
  logic [63:0]  rsp_data;

  // The decoder holds u[k] in info_bits[143-k], so the message words and
  // the CRC are plain slices.
  assign message_words = info_bits[143:16];
  assign decode_crc    = info_bits[15:0];

  engine_control u_engine_control (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .strobe              (strobe),
    .process_half        (~fill_half),
    .slot_number         (slot_count[7:0]),
    .process_count       (process_count),
    .cfg_valid           (cfg_valid),
    .cfg_enable          (cfg_enable),
    .cfg_attempt_limit   (cfg_attempt_limit),
    .unit_stream         (unit_stream),
    .unit_half           (unit_half),
    .search_start        (search_start),
    .search_abort        (search_abort),
    .search_clear_tried  (search_clear_tried),
    .search_cand_pop     (search_cand_pop),
    .search_done         (search_done),
    .search_cand_count   (search_cand_count),
    .search_cand_offset  (search_cand_offset),
    .search_cand_freq    (search_cand_freq),
    .demod_start         (demod_start),
    .demod_abort         (demod_abort),
    .demod_buffer        (demod_buffer),
    .demod_offset        (demod_offset),
    .demod_freq          (demod_freq),
    .demod_done          (demod_done),
    .demod_est_amplitude (demod_est_amplitude),
    .demod_est_phase     (demod_est_phase),
    .demod_est_freq      (demod_est_freq),
    .decode_start        (decode_start),
    .decode_abort        (decode_abort),
    .decode_buffer       (decode_buffer),
    .decode_done         (decode_done),
    .decode_crc_pass     (decode_crc_pass),
    .decode_crc          (decode_crc),
    .cancel_start        (cancel_start),
    .cancel_abort        (cancel_abort),
    .cancel_offset       (cancel_offset),
    .cancel_amplitude    (cancel_amplitude),
    .cancel_phase        (cancel_phase),
    .cancel_freq         (cancel_freq),
    .cancel_done         (cancel_done),
    .msg_valid           (msg_valid),
    .msg_ready           (msg_ready),
    .msg_slot            (msg_slot),
    .msg_offset          (msg_offset),
    .msg_amplitude       (msg_amplitude),
    .search_req_valid    (search_req_valid),
    .search_req_ready    (search_req_ready),
    .search_req_stream   (search_req_stream),
    .search_req_half     (search_req_half),
    .search_req_word     (search_req_word),
    .demod_req_valid     (demod_req_valid),
    .demod_req_ready     (demod_req_ready),
    .demod_req_stream    (demod_req_stream),
    .demod_req_half      (demod_req_half),
    .demod_req_word      (demod_req_word),
    .cancel_req_valid    (cancel_req_valid),
    .cancel_req_ready    (cancel_req_ready),
    .cancel_req_write    (cancel_req_write),
    .cancel_req_stream   (cancel_req_stream),
    .cancel_req_half     (cancel_req_half),
    .cancel_req_word     (cancel_req_word),
    .cancel_req_wdata    (cancel_req_wdata),
    .search_rsp_valid    (search_rsp_valid),
    .demod_rsp_valid     (demod_rsp_valid),
    .cancel_rsp_valid    (cancel_rsp_valid),
    .rsp_data            (rsp_data),
    .port_req_valid      (port_req_valid),
    .port_req_ready      (port_req_ready),
    .port_ready_next     (port_ready_next),
    .port_req_write      (port_req_write),
    .port_req_odd        (port_req_odd),
    .port_req_half       (port_req_half),
    .port_req_word       (port_req_word),
    .port_req_wdata      (port_req_wdata),
    .port_rsp_data       (port_rsp_data),
    .message_sent        (message_sent),
    .overrun             (overrun),
    .abandoned           (abandoned),
    .stat_messages       (stat_messages),
    .stat_attempts       (stat_attempts),
    .stat_abandoned      (stat_abandoned),
    .stat_overruns       (stat_overruns),
    .stat_busy           (stat_busy)
  );

  // SEARCH
  search #(
    .SEARCH_LANES (SEARCH_LANES)
  ) u_search (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start       (search_start),
    .abort       (search_abort),
    .stream      (unit_stream),
    .half        (unit_half),
    .clear_tried (search_clear_tried),
    .threshold   (cfg_threshold),
    .cand_pop    (search_cand_pop),
    .done        (search_done),
    .cand_count  (search_cand_count),
    .cand_offset (search_cand_offset),
    .cand_freq   (search_cand_freq),
    .cand_metric (search_cand_metric),
    .req_valid   (search_req_valid),
    .req_ready   (search_req_ready),
    .req_write   (search_req_write),
    .req_stream  (search_req_stream),
    .req_half    (search_req_half),
    .req_word    (search_req_word),
    .req_wdata   (search_req_wdata),
    .rsp_valid   (search_rsp_valid),
    .rsp_data    (rsp_data)
  );

  // DEMODULATOR
  logic        llr_write;
  logic        llr_write_buffer;
  logic [7:0]  llr_write_address;
  logic [31:0] llr_wdata;
  logic [31:0] llr_wmask;
  logic        llr_read;
  logic [7:0]  llr_read_address;
  logic [31:0] llr_rdata;

  demod u_demod (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (demod_start),
    .abort         (demod_abort),
    .stream        (unit_stream),
    .half          (unit_half),
    .llr_select    (demod_buffer),
    .offset        (demod_offset),
    .freq          (demod_freq),
    .kp_select     (cfg_kp_select),
    .ki_select     (cfg_ki_select),
    .done          (demod_done),
    .est_amplitude (demod_est_amplitude),
    .est_phase     (demod_est_phase),
    .est_freq      (demod_est_freq),
    .req_valid     (demod_req_valid),
    .req_ready     (demod_req_ready),
    .req_write     (demod_req_write),
    .req_stream    (demod_req_stream),
    .req_half      (demod_req_half),
    .req_word      (demod_req_word),
    .req_wdata     (demod_req_wdata),
    .rsp_valid     (demod_rsp_valid),
    .rsp_data      (rsp_data),
    .llr_write     (llr_write),
    .llr_buffer    (llr_write_buffer),
    .llr_address   (llr_write_address),
    .llr_wdata     (llr_wdata),
    .llr_wmask     (llr_wmask)
  );

  // LLR BUFFERS
  // The engine never lets the demodulator write the buffer that the
  // decoder reads, so each buffer has one user at a time.
  logic        llr_select  [2];
  logic        llr_wenable [2];
  logic [7:0]  llr_address [2];
  logic [31:0] llr_rdata_buffer [2];

  for (genvar i = 0; i < 2; i++) begin : g_llr_mux
    assign llr_wenable[i] = llr_write & (llr_write_buffer == 1'(i));
    assign llr_select[i]  = llr_wenable[i] | (llr_read & (decode_buffer == 1'(i)));
    assign llr_address[i] = llr_wenable[i] ? llr_write_address : llr_read_address;
  end

  assign llr_rdata = decode_buffer ? llr_rdata_buffer[1] : llr_rdata_buffer[0];

  sram_256x32 u_llr_buffer_0 (
    .clk       (clk),
    .test_mode (test_mode),
    .select    (llr_select[0]),
    .write     (llr_wenable[0]),
    .address   (llr_address[0]),
    .wdata     (llr_wdata),
    .wmask     (llr_wmask),
    .rdata     (llr_rdata_buffer[0])
  );

  sram_256x32 u_llr_buffer_1 (
    .clk       (clk),
    .test_mode (test_mode),
    .select    (llr_select[1]),
    .write     (llr_wenable[1]),
    .address   (llr_address[1]),
    .wdata     (llr_wdata),
    .wmask     (llr_wmask),
    .rdata     (llr_rdata_buffer[1])
  );

  // DECODER
  turbo_control u_turbo_control (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .start       (decode_start),
    .abort       (decode_abort),
    .done        (decode_done),
    .crc_pass    (decode_crc_pass),
    .info_bits   (info_bits),
    .llr_read    (llr_read),
    .llr_address (llr_read_address),
    .llr_rdata   (llr_rdata)
  );

  // CANCELLER
  canceller u_canceller (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (cancel_start),
    .abort      (cancel_abort),
    .stream     (unit_stream),
    .half       (unit_half),
    .offset     (cancel_offset),
    .amplitude  (cancel_amplitude),
    .phase      (cancel_phase),
    .freq       (cancel_freq),
    .info_bits  (info_bits),
    .done       (cancel_done),
    .req_valid  (cancel_req_valid),
    .req_ready  (cancel_req_ready),
    .req_write  (cancel_req_write),
    .req_stream (cancel_req_stream),
    .req_half   (cancel_req_half),
    .req_word   (cancel_req_word),
    .req_wdata  (cancel_req_wdata),
    .rsp_valid  (cancel_rsp_valid),
    .rsp_data   (rsp_data)
  );

  // MESSAGES
  message_out u_message_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .msg_valid     (msg_valid),
    .msg_ready     (msg_ready),
    .msg_slot      (msg_slot),
    .msg_stream    (unit_stream),
    .msg_offset    (msg_offset),
    .msg_amplitude (msg_amplitude),
    .msg_words     (message_words),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .message_sent  (message_sent)
  );

  assert property (@(posedge clk) disable iff (!core_rst_n) !(llr_write & llr_read & (llr_write_buffer == decode_buffer)));

endmodule
