// Unit testbench of the demodulator against the model's cases.
`timescale 1ns / 1ps

module demod_tb;

  localparam int WATCHDOG = 2000;
  localparam int MAX_WRITES = 256;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        abort = 1'b0;
  logic [2:0]  stream = '0;
  logic        half = 1'b0;
  logic        llr_select = 1'b0;
  logic [7:0]  offset = '0;
  logic [15:0] freq = '0;
  logic [2:0]  kp_select = 3'd3;
  logic [2:0]  ki_select = 3'd6;
  logic        done;
  logic        req_valid;
  logic        req_ready = 1'b1;
  logic        req_write;
  logic [2:0]  req_stream;
  logic        req_half;
  logic [7:0]  req_word;
  logic [63:0] req_wdata;
  logic        rsp_valid;
  logic [63:0] rsp_data;
  logic        llr_write;
  logic        llr_buffer;
  logic [7:0]  llr_address;
  logic [31:0] llr_wdata;
  logic [31:0] llr_wmask;
  logic [7:0]  est_amplitude;
  logic [15:0] est_phase;
  logic [15:0] est_freq;

  demod u_demod (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .abort         (abort),
    .done          (done),
    .stream        (stream),
    .half          (half),
    .llr_select    (llr_select),
    .offset        (offset),
    .freq          (freq),
    .kp_select     (kp_select),
    .ki_select     (ki_select),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_write     (req_write),
    .req_stream    (req_stream),
    .req_half      (req_half),
    .req_word      (req_word),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .llr_write     (llr_write),
    .llr_buffer    (llr_buffer),
    .llr_address   (llr_address),
    .llr_wdata     (llr_wdata),
    .llr_wmask     (llr_wmask),
    .est_amplitude (est_amplitude),
    .est_phase     (est_phase),
    .est_freq      (est_freq)
  );

  always #4.1665 clk = ~clk;

  // SLOT BUFFER, THREE-CYCLE RESPONSE
  logic [63:0] slot_words [128];
  logic [2:0]  response_valid = '0;
  logic [63:0] response_data [3];
  int          request_errors = 0;

  always_ff @(posedge clk) begin
    response_valid   <= {response_valid[1:0], req_valid & req_ready};
    response_data[0] <= slot_words[req_word[6:0]];
    response_data[1] <= response_data[0];
    response_data[2] <= response_data[1];
    if (req_valid && (req_write || req_stream != stream || req_half != half
                      || req_word >= 8'd128 || req_wdata != '0)) begin
      request_errors <= request_errors + 1;
    end
  end

  assign rsp_valid = response_valid[2];
  assign rsp_data  = response_data[2];

  // STALLS
  logic [15:0] lfsr = 16'hACE1;
  logic        stalling = 1'b0;

  always_ff @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  end

  always_comb begin
    req_ready = stalling ? (lfsr[2:0] != 3'd0 && lfsr[7:5] != 3'd0) : 1'b1;
  end

  // LLR WRITE MONITOR
  int          expected_count;
  int          expected_cycle [MAX_WRITES];
  int          expected_address [MAX_WRITES];
  logic [31:0] expected_data [MAX_WRITES];
  logic [31:0] expected_mask [MAX_WRITES];
  int          write_count;
  int          elapsed;
  int          passed = 0;
  int          failed = 0;
  bit          checking = 1'b0;

  task automatic check(input string what, input longint actual, input longint expected);
    if (actual == expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %0d, expected %0d (elapsed %0d)", what, actual, expected, elapsed);
    end
  endtask

  always @(posedge clk) begin
    if (checking && llr_write) begin
      if (write_count >= expected_count) begin
        failed++;
        $display("FAIL extra LLR write to %0d", llr_address);
      end else begin
        if (!stalling) begin
          check("LLR write cycle", elapsed, expected_cycle[write_count]);
        end
        check("LLR address", llr_address, expected_address[write_count]);
        check("LLR data", llr_wdata & llr_wmask, expected_data[write_count] & expected_mask[write_count]);
        check("LLR mask", llr_wmask, expected_mask[write_count]);
        check("LLR buffer", llr_buffer, llr_select);
      end
      write_count++;
    end
  end

  // ONE RUN
  task automatic step();
    @(negedge clk);
    elapsed++;
  endtask

  task automatic pulse_start();
    start = 1'b1;
    elapsed = 0;
    @(negedge clk);
    start = 1'b0;
    elapsed = 1;
  endtask

  task automatic run(input int abort_at, input int amplitude, input int phase, input int frequency,
                     input int latency);
    if (abort_at != 0) begin
      pulse_start();
      while (elapsed < abort_at) begin
        step();
      end
      abort = 1'b1;
      step();
      abort = 1'b0;
      check("no LLR write after abort", llr_write, 0);
    end
    write_count = 0;
    checking = 1'b1;
    pulse_start();
    while (!done && elapsed < WATCHDOG) begin
      step();
    end
    if (!done) begin
      failed++;
      $display("FAIL watchdog: no done after %0d cycles", elapsed);
    end else begin
      if (stalling) begin
        if (elapsed < latency) begin
          failed++;
          $display("FAIL latency %0d under stalls is below %0d", elapsed, latency);
        end
      end else begin
        check("latency", elapsed, latency);
      end
      check("amplitude", est_amplitude, amplitude);
      check("phase", est_phase, phase);
      check("frequency", est_freq, frequency);
    end
    step();
    check("done is one cycle", done, 0);
    check("LLR write count", write_count, expected_count);
    checking = 1'b0;
    repeat (4) step();
  endtask

  // CASES
  initial begin
    string path;
    string command;
    int    file;
    int    status;
    int    values [8];
    int    results [4];
    int    cases;

    cases = 0;
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/unit_demod/cases.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $display("0 passed, 1 failed");
      $fatal(1);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    forever begin
      status = $fscanf(file, "%s", command);
      if (status != 1 || command == "end") begin
        break;
      end
      if (command == "#") begin
        status = $fgets(command, file);
        continue;
      end
      if (command != "case") begin
        $display("FAIL unexpected token %s", command);
        failed++;
        break;
      end
      status = $fscanf(file, "%d %d %d %d %d %d %d %d", values[0], values[1], values[2], values[3],
                       values[4], values[5], values[6], values[7]);
      offset     = 8'(values[0]);
      freq       = 16'(values[1]);
      kp_select  = 3'(values[2]);
      ki_select  = 3'(values[3]);
      stream     = 3'(values[4]);
      half       = values[5][0];
      llr_select = values[6][0];
      status = $fscanf(file, "%s", command);
      for (int word = 0; word < 128; word++) begin
        status = $fscanf(file, "%h", slot_words[word]);
      end
      status = $fscanf(file, "%s %d", command, expected_count);
      for (int index = 0; index < expected_count; index++) begin
        status = $fscanf(file, "%d %d %h %h", expected_cycle[index], expected_address[index],
                         expected_data[index], expected_mask[index]);
      end
      status = $fscanf(file, "%s %d %d %d %d", command, results[0], results[1], results[2], results[3]);
      if (status != 5) begin
        $display("FAIL case file truncated");
        failed++;
        break;
      end

      stalling = 1'b0;
      run(values[7], results[0], results[1], results[2], results[3]);
      stalling = 1'b1;
      run(0, results[0], results[1], results[2], results[3]);
      stalling = 1'b0;
      cases++;
    end
    $fclose(file);

    check("request port errors", request_errors, 0);
    if (cases == 0) begin
      failed++;
      $display("FAIL no cases read");
    end
    $display("%0d cases, %0d passed, %0d failed", cases, passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
