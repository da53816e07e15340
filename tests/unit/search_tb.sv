// Unit testbench of the search against the model's scripts.
`timescale 1ns / 1ps

module search_tb;

  parameter int SEARCH_LANES = 16;

  localparam int WATCHDOG = 5000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        abort = 1'b0;
  logic [2:0]  stream = '0;
  logic        half = 1'b0;
  logic        clear_tried = 1'b0;
  logic [15:0] threshold = '0;
  logic        cand_pop = 1'b0;
  logic        done;
  logic [3:0]  cand_count;
  logic [7:0]  cand_offset;
  logic [15:0] cand_freq;
  logic [15:0] cand_metric;
  logic        req_valid;
  logic        req_ready = 1'b1;
  logic        req_write;
  logic [2:0]  req_stream;
  logic        req_half;
  logic [7:0]  req_word;
  logic [63:0] req_wdata;
  logic        rsp_valid;
  logic [63:0] rsp_data;

  search #(
    .SEARCH_LANES (SEARCH_LANES)
  ) u_search (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .start       (start),
    .abort       (abort),
    .stream      (stream),
    .half        (half),
    .clear_tried (clear_tried),
    .threshold   (threshold),
    .cand_pop    (cand_pop),
    .done        (done),
    .cand_count  (cand_count),
    .cand_offset (cand_offset),
    .cand_freq   (cand_freq),
    .cand_metric (cand_metric),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_write   (req_write),
    .req_stream  (req_stream),
    .req_half    (req_half),
    .req_word    (req_word),
    .req_wdata   (req_wdata),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data)
  );

  always #4.1665 clk = ~clk;

  // SLOT BUFFER
  logic [63:0] slot_words [128];
  logic [2:0]  response_valid;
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

  // SCRIPT
  int          file;
  int          passed = 0;
  int          failed = 0;
  int          cycle = 0;
  int          ready_words = 0;
  logic [31:0] ready_pattern [64];
  int          done_pulses = 0;
  int          expected_pulses = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    done_pulses <= done_pulses + int'(done);
  end

  task automatic step();
    @(negedge clk);
  endtask

  task automatic drive_ready(input int since_start);
    int index;
    index = since_start - 1;
    if (index >= 0 && index < 32 * ready_words) begin
      req_ready = ready_pattern[index / 32][index % 32];
    end else begin
      req_ready = 1'b1;
    end
  endtask

  task automatic check(input string what, input longint actual, input longint expected);
    if (actual == expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %0d, expected %0d (cycle %0d)", what, actual, expected, cycle);
    end
  endtask

  task automatic run_search(input int expected_cycles);
    int elapsed;
    expected_pulses++;
    start = 1'b1;
    drive_ready(0);
    elapsed = 0;
    step();
    start = 1'b0;
    elapsed = 1;
    drive_ready(elapsed);
    while (!done && elapsed < WATCHDOG) begin
      step();
      elapsed++;
      drive_ready(elapsed);
    end
    req_ready = 1'b1;
    if (!done) begin
      failed++;
      $display("FAIL watchdog: no done after %0d cycles", elapsed);
    end else begin
      check("search cycles", elapsed, expected_cycles);
    end
  endtask

  initial begin
    string       path;
    string       command;
    int          values [6];
    int          status;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/unit_search/lanes_16.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $display("0 passed, 1 failed");
      $fatal(1);
    end

    repeat (3) step();
    rst_n = 1'b1;
    repeat (2) step();

    forever begin
      status = $fscanf(file, "%s", command);
      if (status != 1 || command == "end") begin
        break;
      end
      if (command == "#") begin
        status = $fgets(command, file);
        continue;
      end
      case (command)
        "words": begin
          for (int word = 0; word < 128; word++) begin
            status = $fscanf(file, "%h", slot_words[word]);
          end
        end
        "ready": begin
          status = $fscanf(file, "%d", ready_words);
          for (int word = 0; word < ready_words; word++) begin
            status = $fscanf(file, "%h", ready_pattern[word]);
          end
        end
        "search": begin
          status = $fscanf(file, "%d %d %d %d %d", values[0], values[1], values[2], values[3], values[4]);
          stream      = 3'(values[0]);
          half        = values[1][0];
          clear_tried = values[2][0];
          threshold   = 16'(values[3]);
          run_search(values[4]);
        end
        "pop": begin
          cand_pop = 1'b1;
          step();
          cand_pop = 1'b0;
        end
        "abort": begin
          status = $fscanf(file, "%d %d %d %d %d %d", values[0], values[1], values[2], values[3], values[4],
                           values[5]);
          stream      = 3'(values[0]);
          half        = values[1][0];
          clear_tried = values[2][0];
          threshold   = 16'(values[3]);
          ready_words = 0;
          expected_pulses += values[5];
          start = 1'b1;
          step();
          start = 1'b0;
          repeat (values[4] - 1) step();
          abort = 1'b1;
          step();
          abort = 1'b0;
        end
        "head": begin
          status = $fscanf(file, "%d %d %d %d %d", values[0], values[1], values[2], values[3], values[4]);
          check("cand_count", cand_count, values[0]);
          if (values[1] != 0) begin
            check("cand_offset", cand_offset, values[2]);
            check("cand_freq", cand_freq, values[3]);
            check("cand_metric", cand_metric, values[4]);
          end
        end
        default: begin
          failed++;
          $display("FAIL unknown command %s", command);
        end
      endcase
    end

    // Done must stay low after the script
    repeat (20) step();
    check("slot-buffer request errors", request_errors, 0);
    check("done pulses", done_pulses, expected_pulses);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
