// Unit testbench of the canceller against the model's cases.
`timescale 1ns / 1ps

module canceller_tb;

  localparam int WATCHDOG = 1000;
  localparam int MAX_REQUESTS = 200;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         abort = 1'b0;
  logic [2:0]   stream = '0;
  logic         half = 1'b0;
  logic [7:0]   offset = '0;
  logic [7:0]   amplitude = '0;
  logic [15:0]  phase = '0;
  logic [15:0]  freq = '0;
  logic [143:0] info_bits = '0;
  logic         done;
  logic         req_valid;
  logic         req_ready;
  logic         req_write;
  logic [2:0]   req_stream;
  logic         req_half;
  logic [7:0]   req_word;
  logic [63:0]  req_wdata;
  logic         rsp_valid;
  logic [63:0]  rsp_data;

  canceller u_canceller (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .start      (start),
    .abort      (abort),
    .done       (done),
    .stream     (stream),
    .half       (half),
    .offset     (offset),
    .amplitude  (amplitude),
    .phase      (phase),
    .freq       (freq),
    .info_bits  (info_bits),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_write  (req_write),
    .req_stream (req_stream),
    .req_half   (req_half),
    .req_word   (req_word),
    .req_wdata  (req_wdata),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data)
  );

  always #4.1665 clk = ~clk;

  // STALLS
  logic [15:0] lfsr = 16'h1D0F;
  logic        stalling = 1'b0;

  always_ff @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  end

  assign req_ready = stalling ? (lfsr[1:0] != 2'd0 && lfsr[9:8] != 2'd0) : 1'b1;

  // SLOT BUFFER: READS AND WRITES AT ACCEPTANCE, READ DATA THREE CYCLES LATER
  logic [63:0] slot_words [128];
  logic [63:0] original [128];
  logic [63:0] after [128];
  logic [2:0]  response_valid = '0;
  logic [63:0] response_data [3];
  int          request_errors = 0;

  always @(posedge clk) begin
    response_valid   <= {response_valid[1:0], req_valid & req_ready & !req_write};
    response_data[0] <= slot_words[req_word[6:0]];
    response_data[1] <= response_data[0];
    response_data[2] <= response_data[1];
    if (req_valid && req_ready && req_write) begin
      slot_words[req_word[6:0]] <= req_wdata;
    end
    if (req_valid && (req_stream != stream || req_half != half || req_word >= 8'd128)) begin
      request_errors <= request_errors + 1;
    end
  end

  assign rsp_valid = response_valid[2];
  assign rsp_data  = response_data[2];

  // REQUEST MONITOR
  int          expected_count;
  int          expected_cycle [MAX_REQUESTS];
  int          expected_write [MAX_REQUESTS];
  int          expected_word [MAX_REQUESTS];
  logic [63:0] expected_data [MAX_REQUESTS];
  int          request_count;
  int          elapsed;
  int          passed = 0;
  int          failed = 0;
  bit          checking = 1'b0;

  task automatic check(input string what, input longint actual, input longint expected);
    if (actual == expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %0h, expected %0h (elapsed %0d)", what, actual, expected, elapsed);
    end
  endtask

  always @(posedge clk) begin
    if (checking && req_valid && req_ready) begin
      if (request_count >= expected_count) begin
        failed++;
        $display("FAIL extra request to word %0d", req_word);
      end else begin
        if (!stalling) begin
          check("request cycle", elapsed, expected_cycle[request_count]);
        end
        check("request kind", req_write, expected_write[request_count]);
        check("request word", req_word, expected_word[request_count]);
        if (req_write) begin
          check("write data", req_wdata, expected_data[request_count]);
        end
      end
      request_count++;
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

  task automatic run(input int abort_at, input int latency);
    if (abort_at != 0) begin
      pulse_start();
      while (elapsed < abort_at) begin
        step();
      end
      abort = 1'b1;
      step();
      abort = 1'b0;
      check("no request after abort", req_valid, 0);
      for (int word = 0; word < 128; word++) begin
        slot_words[word] = original[word];
      end
    end
    request_count = 0;
    checking = 1'b1;
    pulse_start();
    while (!done && elapsed < WATCHDOG) begin
      step();
    end
    if (!done) begin
      failed++;
      $display("FAIL watchdog: no done after %0d cycles", elapsed);
    end else if (stalling) begin
      if (elapsed < latency) begin
        failed++;
        $display("FAIL latency %0d under stalls is below %0d", elapsed, latency);
      end
    end else begin
      check("latency", elapsed, latency);
    end
    step();
    check("done is one cycle", done, 0);
    check("request count", request_count, expected_count);
    checking = 1'b0;
    for (int word = 0; word < 128; word++) begin
      check("slot word after", slot_words[word], after[word]);
      slot_words[word] = original[word];
    end
    repeat (4) step();
  endtask

  // CASES
  initial begin
    string path;
    string command;
    int    file;
    int    status;
    int    values [7];
    int    latency;
    int    cases;

    cases = 0;
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/unit_canceller/cases.txt";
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
      status = $fscanf(file, "%d %d %d %d %d %d %d", values[0], values[1], values[2], values[3],
                       values[4], values[5], values[6]);
      offset    = 8'(values[0]);
      amplitude = 8'(values[1]);
      phase     = 16'(values[2]);
      freq      = 16'(values[3]);
      stream    = 3'(values[4]);
      half      = values[5][0];
      status = $fscanf(file, "%s %h", command, info_bits);
      status = $fscanf(file, "%s", command);
      for (int word = 0; word < 128; word++) begin
        status = $fscanf(file, "%h", original[word]);
        slot_words[word] = original[word];
      end
      status = $fscanf(file, "%s %d", command, expected_count);
      for (int index = 0; index < expected_count; index++) begin
        status = $fscanf(file, "%d %d %d %h", expected_cycle[index], expected_write[index],
                         expected_word[index], expected_data[index]);
      end
      status = $fscanf(file, "%s", command);
      for (int word = 0; word < 128; word++) begin
        status = $fscanf(file, "%h", after[word]);
      end
      status = $fscanf(file, "%s %d", command, latency);
      if (status != 2) begin
        $display("FAIL case file truncated");
        failed++;
        break;
      end

      stalling = 1'b0;
      run(values[6], latency);
      stalling = 1'b1;
      run(0, latency);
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
