// Unit testbench of the three single-port memory wrappers and their read-data registers.
`timescale 1ns / 1ps

module sram_check #(
  parameter string NAME         = "sram",
  parameter int    ADDRESS_BITS = 8,
  parameter int    WIDTH        = 32
) (
  input  logic                    clk,
  output logic                    test_mode,
  output logic                    select,
  output logic                    write,
  output logic [ADDRESS_BITS-1:0] address,
  output logic [WIDTH-1:0]        wdata,
  output logic [WIDTH-1:0]        wmask,
  input  logic [WIDTH-1:0]        rdata,
  input  logic                    read_done,     // the wrapper's load enable
  output bit                      done
);

  localparam int WORDS = 1 << ADDRESS_BITS;

  typedef logic [WIDTH-1:0] word_t;
  typedef logic [ADDRESS_BITS-1:0] address_t;

  // REFERENCE
  // The model is updated as each operation is driven, so it holds what the
  // macro will hold after the coming edge.
  word_t reference [WORDS];
  bit    written [WORDS];
  word_t expected;                               // rdata after the last edge
  bit    expected_known = 1'b0;
  word_t loading;                                // loads at the coming edge
  bit    loading_valid = 1'b0;
  word_t reading;                                // read at the coming edge
  bit    reading_valid = 1'b0;
  int    cycle = 0;
  int    passed = 0;
  int    failed = 0;

  initial begin
    test_mode = 1'b0;
    select    = 1'b0;
    write     = 1'b0;
    address   = '0;
    wdata     = '0;
    wmask     = '0;
    done      = 1'b0;
  end

  // ONE CYCLE
  // Every cycle starts at the falling edge: rdata is compared with the
  // model, then the next operation is driven, half a period from either
  // rising edge. A read driven here reaches the macro at the next rising
  // edge, and rdata must take the word at the edge after that, not earlier
  // and not later.
  task automatic step(input bit next_test_mode, input bit next_select, input bit next_write,
                      input address_t next_address, input word_t next_wdata, input word_t next_wmask);
    @(negedge clk);
    cycle++;

    if (loading_valid) begin
      expected = loading;
      expected_known = 1'b1;
    end
    if (expected_known) begin
      if (rdata === expected) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("FAIL %s cycle %0d: rdata %h, expected %h", NAME, cycle, rdata, expected);
        end
      end
    end
    loading = reading;
    loading_valid = reading_valid;

    // A spare load leaves rdata as it is, because the macro output moves only
    // after a read, so the enable is compared on its own.
    if (read_done === loading_valid) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL %s cycle %0d: read_done %b, expected %b", NAME, cycle, read_done, loading_valid);
      end
    end

    test_mode = next_test_mode;
    select    = next_select;
    write     = next_write;
    address   = next_address;
    wdata     = next_wdata;
    wmask     = next_wmask;

    reading_valid = next_select && !next_write && !next_test_mode;
    if (reading_valid) begin
      if (!written[next_address]) begin
        $fatal(1, "%s: read of address %0d before any write", NAME, next_address);
      end
      reading = reference[next_address];
    end
    if (next_select && next_write && !next_test_mode) begin
      reference[next_address] = (reference[next_address] & ~next_wmask) | (next_wdata & next_wmask);
      written[next_address] = 1'b1;
    end
  endtask

  // OPERATIONS
  task automatic idle();
    step(1'b0, 1'b0, 1'b0, address_t'($urandom), random_word(), '0);
  endtask

  task automatic store(input address_t where, input word_t data, input word_t mask = '1);
    step(1'b0, 1'b1, 1'b1, where, data, mask);
  endtask

  task automatic load(input address_t where);
    step(1'b0, 1'b1, 1'b0, where, random_word(), random_word());
  endtask

  // Test mode turns the macro off, so neither a read nor a write may take place.
  task automatic blocked(input bit blocked_select, input bit blocked_write, input address_t where,
                         input word_t data);
    step(1'b1, blocked_select, blocked_write, where, data, '1);
  endtask

  function automatic word_t random_word();
    word_t value = '0;
    for (int part = 0; part < WIDTH; part += 32) begin
      value = (value << 32) | word_t'($urandom);
    end
    return value;
  endfunction

  // Reads a word and then holds it through idle cycles, writes to the same
  // and to another address, and test-mode cycles of every kind.
  task automatic hold_check(input address_t where, input address_t other);
    load(where);
    idle();
    idle();
    store(other, random_word());
    store(where, ~reference[where]);
    store(where, ~reference[where]);
    blocked(1'b1, 1'b0, where, '0);
    blocked(1'b1, 1'b1, where, ~reference[where]);
    blocked(1'b0, 1'b0, other, '0);
    blocked(1'b1, 1'b0, other, '0);
    idle();
  endtask

  // SEQUENCE
  address_t corners [6];
  word_t    pattern;

  initial begin
    corners = '{address_t'(0), address_t'(WORDS - 1), address_t'({ADDRESS_BITS{2'b01}}),
                address_t'({ADDRESS_BITS{2'b10}}), address_t'($urandom), address_t'($urandom)};
    @(negedge clk);

    // every address once, which also sets every word before any read
    for (int where = 0; where < WORDS; where++) begin
      store(address_t'(where), random_word());
    end
    for (int where = 0; where < WORDS; where++) begin
      load(address_t'(where));
    end
    idle();

    // walking ones and zeros, each bit in turn at the corner addresses
    foreach (corners[index]) begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        pattern = word_t'(1) << bit_index;
        store(corners[index], pattern);
        load(corners[index]);
        store(corners[index], ~pattern);
        load(corners[index]);
      end
    end

    // solid and checkerboard words, read back to back
    foreach (corners[index]) begin
      store(corners[index], '0);
      load(corners[index]);
      store(corners[index], '1);
      load(corners[index]);
      idle();
      store(corners[index], {WIDTH/2{2'b01}});
      store(corners[(index + 1) % 6], {WIDTH/2{2'b10}});
      load(corners[index]);
      load(corners[(index + 1) % 6]);
      load(corners[index]);
      load(corners[(index + 1) % 6]);
    end

    // holding the read word
    foreach (corners[index]) begin
      store(corners[index], random_word());
      hold_check(corners[index], corners[(index + 3) % 6]);
      load(corners[index]);
      idle();
    end

    // test mode on the cycle right after a read, and right before one
    store(corners[0], random_word());
    store(corners[1], random_word());
    load(corners[0]);
    blocked(1'b1, 1'b0, corners[1], '0);
    load(corners[1]);
    blocked(1'b1, 1'b1, corners[0], random_word());
    load(corners[0]);
    idle();

    // random words and operations at few addresses, so that reads hit
    // fresh data, with partial write masks and runs of reads
    repeat (2000) begin
      case ($urandom_range(0, 9))
        0:       idle();
        1:       blocked(1'($urandom), 1'($urandom), corners[$urandom_range(0, 5)], random_word());
        2:       store(corners[$urandom_range(0, 5)], random_word(), random_word());
        3, 4:    store(corners[$urandom_range(0, 5)], random_word());
        default: load(corners[$urandom_range(0, 5)]);
      endcase
    end
    idle();
    idle();
    idle();

    $display("%s: %0d passed, %0d failed", NAME, passed, failed);
    done = 1'b1;
  end

endmodule

module sram_tb;

  // CLOCK
  logic clk = 1'b0;

  always #5 clk = ~clk;

  // SLOT BUFFER
  logic        slot_test_mode;
  logic        slot_select;
  logic        slot_write;
  logic [8:0]  slot_address;
  logic [63:0] slot_wdata;
  logic [63:0] slot_wmask;
  logic [63:0] slot_rdata;
  bit          slot_done;

  sram_512x64 u_slot_buffer (
    .clk       (clk),
    .test_mode (slot_test_mode),
    .select    (slot_select),
    .write     (slot_write),
    .address   (slot_address),
    .wdata     (slot_wdata),
    .wmask     (slot_wmask),
    .rdata     (slot_rdata)
  );

  sram_check #(.NAME("sram_512x64"), .ADDRESS_BITS(9), .WIDTH(64)) u_slot_check (
    .clk       (clk),
    .test_mode (slot_test_mode),
    .select    (slot_select),
    .write     (slot_write),
    .address   (slot_address),
    .wdata     (slot_wdata),
    .wmask     (slot_wmask),
    .rdata     (slot_rdata),
    .read_done (u_slot_buffer.read_done),
    .done      (slot_done)
  );

  // LLR BUFFER
  logic        llr_test_mode;
  logic        llr_select;
  logic        llr_write;
  logic [7:0]  llr_address;
  logic [31:0] llr_wdata;
  logic [31:0] llr_wmask;
  logic [31:0] llr_rdata;
  bit          llr_done;

  sram_256x32 u_llr_buffer (
    .clk       (clk),
    .test_mode (llr_test_mode),
    .select    (llr_select),
    .write     (llr_write),
    .address   (llr_address),
    .wdata     (llr_wdata),
    .wmask     (llr_wmask),
    .rdata     (llr_rdata)
  );

  sram_check #(.NAME("sram_256x32"), .ADDRESS_BITS(8), .WIDTH(32)) u_llr_check (
    .clk       (clk),
    .test_mode (llr_test_mode),
    .select    (llr_select),
    .write     (llr_write),
    .address   (llr_address),
    .wdata     (llr_wdata),
    .wmask     (llr_wmask),
    .rdata     (llr_rdata),
    .read_done (u_llr_buffer.read_done),
    .done      (llr_done)
  );

  // STATE-METRIC WINDOW
  logic        metric_test_mode;
  logic        metric_select;
  logic        metric_write;
  logic [5:0]  metric_address;
  logic [63:0] metric_wdata;
  logic [63:0] metric_wmask;
  logic [63:0] metric_rdata;
  bit          metric_done;

  sram_64x64 u_metric_window (
    .clk       (clk),
    .test_mode (metric_test_mode),
    .select    (metric_select),
    .write     (metric_write),
    .address   (metric_address),
    .wdata     (metric_wdata),
    .wmask     (metric_wmask),
    .rdata     (metric_rdata)
  );

  sram_check #(.NAME("sram_64x64"), .ADDRESS_BITS(6), .WIDTH(64)) u_metric_check (
    .clk       (clk),
    .test_mode (metric_test_mode),
    .select    (metric_select),
    .write     (metric_write),
    .address   (metric_address),
    .wdata     (metric_wdata),
    .wmask     (metric_wmask),
    .rdata     (metric_rdata),
    .read_done (u_metric_window.read_done),
    .done      (metric_done)
  );

  // RESULT
  int passed;
  int failed;

  initial begin
    wait (slot_done && llr_done && metric_done);
    passed = u_slot_check.passed + u_llr_check.passed + u_metric_check.passed;
    failed = u_slot_check.failed + u_llr_check.failed + u_metric_check.failed;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || u_slot_check.passed == 0 || u_llr_check.passed == 0 || u_metric_check.passed == 0) begin
      $fatal(1, "memory wrapper test failed");
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "time-out");
  end

endmodule
