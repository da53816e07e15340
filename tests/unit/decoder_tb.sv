// Unit testbench of the turbo decoder against vectors from the decoder model.
`timescale 1ns / 1ps

module decoder_tb;

  localparam int MAX_CASES  = 64;
  localparam int WORDS      = 147;
  localparam int WRITES     = 16 * 144;
  localparam int MAX_TRACED = 16;
  localparam int WATCHDOG   = 6000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4.1665 clk = ~clk;

  // DEVICE UNDER TEST
  logic         start = 1'b0;
  logic         abort = 1'b0;
  logic         done;
  logic         crc_pass;
  logic [143:0] info_bits;
  logic         llr_read;
  logic [7:0]   llr_address;
  logic [31:0]  llr_rdata;

  turbo_control u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .start       (start),
    .abort       (abort),
    .done        (done),
    .crc_pass    (crc_pass),
    .info_bits   (info_bits),
    .llr_read    (llr_read),
    .llr_address (llr_address),
    .llr_rdata   (llr_rdata)
  );

  // VECTORS
  logic [31:0]  llr_memory [MAX_CASES * WORDS];
  logic [147:0] expected [MAX_CASES];
  logic [19:0]  control [MAX_CASES + 2];
  logic [23:0]  trace [MAX_TRACED * WRITES];

  int case_count;
  int control_faults = 0;
  int latency;
  int current;
  int failures;
  int passes;
  string directory;

  initial begin
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases/unit_decoder";
    end
    $readmemh({directory, "/llr.hex"}, llr_memory);
    $readmemh({directory, "/expected.hex"}, expected);
    $readmemh({directory, "/control.hex"}, control);
    $readmemh({directory, "/extrinsic.hex"}, trace);
    case_count = int'(control[0]);
    latency    = int'(control[1]);
  end

  // LLR BUFFER
  // Data is valid two cycles after the read and random otherwise.
  logic [31:0] read_data [2];
  logic [1:0]  read_valid;
  logic        address_fault;

  always_ff @(posedge clk) begin
    read_valid[0] <= llr_read;
    read_valid[1] <= read_valid[0];
    read_data[0]  <= (llr_address < WORDS) ? llr_memory[current * WORDS + int'(llr_address)] : 32'hdeadbeef;
    read_data[1]  <= read_data[0];
    address_fault <= llr_read && llr_address >= WORDS;
  end

  assign llr_rdata = read_valid[1] ? read_data[1] : $urandom;

  // EXTRINSIC WRITE MONITOR
  // Every write is checked for its value and for its cycle in the schedule
  logic tracing;
  int   trace_base;
  int   write_count;
  int   write_errors;
  int   decode_cycle;

  always @(posedge clk) begin
    if (start) begin
      decode_cycle <= 1;
    end else begin
      decode_cycle <= decode_cycle + 1;
    end
  end

  function automatic int write_cycle(int n);
    int half_cycles;
    int step;
    int offset;
    half_cycles = (latency - 17) / 16;
    step = n % 144;
    if (step < 64) begin
      offset = 74 + step;
    end else if (step < 128) begin
      offset = 138 + step - 64;
    end else begin
      offset = 205 + step - 128;
    end
    return 1 + half_cycles * (n / 144) + offset;
  endfunction

  always @(posedge clk) begin
    if (u_dut.u_extrinsic.write_select === 1'b1) begin
      if (tracing && write_count < WRITES) begin
        if (decode_cycle != write_cycle(write_count)) begin
          if (write_errors < 5) begin
            $display("  extrinsic write %0d in cycle %0d, expected %0d", write_count, decode_cycle, write_cycle(write_count));
          end
          write_errors <= write_errors + 1;
        end else if ({u_dut.u_extrinsic.write_address, u_dut.u_extrinsic.wdata} !== trace[trace_base + write_count]) begin
          if (write_errors < 5) begin
            $display("  extrinsic write %0d (half %0d): got %02x %04x, expected %06x", write_count, write_count / 144,
                     u_dut.u_extrinsic.write_address, u_dut.u_extrinsic.wdata, trace[trace_base + write_count]);
          end
          write_errors <= write_errors + 1;
        end
      end
      write_count <= write_count + 1;
    end
  end

  // SEQUENCE
  int traced_cases;
  int cycles;
  int done_count;
  bit case_ok;

  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  initial begin
    failures     = 0;
    passes       = 0;
    traced_cases = 0;
    current      = 0;
    tracing      = 1'b0;
    trace_base   = 0;
    write_count  = 0;
    write_errors = 0;

    #1 rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (3) @(posedge clk);

    for (int n = 0; n < case_count; n++) begin
      logic [19:0] setting;
      setting = control[n + 2];
      current = n;
      case_ok = 1'b1;

      // Aborted or reset decode first, then the real one
      if (setting[15:0] != 16'd0) begin
        pulse_start();
        repeat (int'(setting[15:0]) - 1) @(negedge clk);
        if (setting[17]) begin
          rst_n = 1'b0;
          repeat (2) @(negedge clk);
          rst_n = 1'b1;
        end else begin
          abort = 1'b1;
          @(negedge clk);
          abort = 1'b0;
        end
        // Idle from the next cycle on, with no read, write or done
        done_count = 0;
        repeat (20) begin
          if (done !== 1'b0 || llr_read !== 1'b0 || u_dut.busy !== 1'b0 || u_dut.u_extrinsic.write_select !== 1'b0) begin
            done_count++;
          end
          @(negedge clk);
        end
        if (done_count != 0) begin
          $display("case %0d: not idle after abort or reset", n);
          case_ok = 1'b0;
        end
      end

      tracing      = setting[16] && traced_cases < MAX_TRACED;
      trace_base   = traced_cases * WRITES;
      write_count  = 0;
      write_errors = 0;

      // Start in cycle 0; done is expected in cycle latency
      @(negedge clk);
      start = 1'b1;
      cycles = 0;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (done !== 1'b1 && cycles < WATCHDOG) begin
        @(negedge clk);
        cycles++;
      end

      if (cycles >= WATCHDOG) begin
        $display("case %0d: watchdog, no done after %0d cycles", n, cycles);
        case_ok = 1'b0;
      end else begin
        if (cycles != latency) begin
          $display("case %0d: done in cycle %0d, expected %0d", n, cycles, latency);
          case_ok = 1'b0;
        end
        if ({3'd0, crc_pass, info_bits} !== expected[n]) begin
          $display("case %0d: crc_pass %b info_bits %036x, expected %037x", n, crc_pass, info_bits, expected[n]);
          case_ok = 1'b0;
        end
      end

      @(negedge clk);
      if (done !== 1'b0) begin
        $display("case %0d: done longer than one cycle", n);
        case_ok = 1'b0;
      end
      if (tracing) begin
        if (write_errors != 0 || write_count != WRITES) begin
          $display("case %0d: %0d extrinsic writes, %0d wrong", n, write_count, write_errors);
          case_ok = 1'b0;
        end
        traced_cases++;
      end
      if (address_fault) begin
        case_ok = 1'b0;
      end

      if (case_ok) begin
        passes++;
      end else begin
        failures++;
        $display("case %0d: FAILED", n);
      end
      repeat ($urandom_range(0, 4)) @(negedge clk);
    end

    if (control_faults != 0) begin
      $display("%0d cycles with an unknown control output", control_faults);
      failures++;
    end
    $display("%0d passed, %0d failed", passes, failures);
    if (failures != 0 || passes == 0) begin
      $fatal(1, "decoder unit test failed");
    end
    $finish;
  end

  // CONTROL OUTPUTS
  // Known from reset on, and the LLR address stays inside the buffer
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if ($isunknown({done, crc_pass, llr_read}) || (llr_read === 1'b1 && $isunknown(llr_address))) begin
        if (control_faults < 5) begin
          $display("unknown control output at %0t", $time);
        end
        control_faults++;
      end
      if (llr_read === 1'b1 && llr_address >= WORDS) begin
        $display("LLR read outside the buffer: %0d", llr_address);
      end
    end
  end

endmodule
