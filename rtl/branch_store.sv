// Branch inputs of one window, 64 entries of 18 bits with a registered read.
module branch_store (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [17:0] write_data,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [17:0] read_data
);

  logic [64 * 18 - 1:0] entries;  // entry i in bits 18i+17:18i

  // ENTRIES
  // Each entry has its own clock gate, which costs one cell where a hold
  // multiplexer would cost one cell a bit. The entries are one packed
  // vector rather than an array, so that no tool takes them for a memory
  // with 64 write clocks.
  for (genvar i = 0; i < 64; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (write && write_address == i),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[18 * i +: 18] <= write_data;
    end
  end

  // READ
  // A read in the cycle of a write to the same entry returns the old value
  always_ff @(posedge clk) begin
    if (read) begin
      read_data <= entries[18 * read_address +: 18];
    end
  end

endmodule
