// Branch inputs of one window, 64 entries of 18 bits with a registered read.
module branch_store (
  input  logic        clk,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [17:0] write_data,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [17:0] read_data
);

  logic [17:0] entry [64];

  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_address] <= write_data;
    end
  end

  // A read in the cycle of a write to the same entry returns the old value
  always_ff @(posedge clk) begin
    if (read) begin
      read_data <= entry[read_address];
    end
  end

endmodule
