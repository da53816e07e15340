// Access port of one slot buffer: two stream writers and the engine.
module slot_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // STREAM WRITERS (streams 2b and 2b+1)
  input  logic        even_valid,
  input  logic        even_next,
  input  logic        even_half,
  input  logic [6:0]  even_word,
  input  logic [63:0] even_data,
  output logic        even_grant,
  input  logic        odd_valid,
  input  logic        odd_next,
  input  logic        odd_half,
  input  logic [6:0]  odd_word,
  input  logic [63:0] odd_data,
  output logic        odd_grant,

  // ENGINE REQUESTS
  input  logic        req_valid,
  output logic        req_ready,
  output logic        ready_next,       // req_ready of the next cycle
  input  logic        req_write,
  input  logic        req_odd,          // stream bit 0
  input  logic        req_half,
  input  logic [7:0]  req_word,
  input  logic [63:0] req_wdata,
  output logic        rsp_valid,
  output logic [63:0] rsp_data,

  // SLOT STATE
  input  logic        process_half,
  input  logic [7:0]  even_count,       // words written to the process half
  input  logic [7:0]  odd_count,

  // SLOT BUFFER
  output logic        sram_select,
  output logic        sram_write,
  output logic [8:0]  sram_address,
  output logic [63:0] sram_wdata,
  input  logic [63:0] sram_rdata
);

  // ARBITRATION
  // Stream writes go first; a word waits at most one cycle.
  logic engine_accept;

  assign even_grant    = even_valid;
  assign odd_grant     = odd_valid & ~even_valid;
  assign req_ready     = ~even_valid & ~odd_valid;
  assign ready_next    = ~even_next & ~odd_next;
  assign engine_accept = req_valid & req_ready;

  // CLOCK GATE
  logic gated_clk;
  logic access_valid;
  logic read_stage1;
  logic read_stage2;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (even_valid | odd_valid | req_valid | access_valid | read_stage1 | read_stage2),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ACCESS REGISTER
  logic        access_engine;
  logic        access_write;
  logic        access_odd;
  logic        access_half;
  logic [7:0]  access_word;
  logic [63:0] access_wdata;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid  <= 1'b0;
      access_engine <= 1'b0;
    end else begin
      access_valid  <= even_valid | odd_valid | engine_accept;
      access_engine <= engine_accept;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (even_valid) begin
      access_write <= 1'b1;
      access_odd   <= 1'b0;
      access_half  <= even_half;
      access_word  <= {1'b0, even_word};
      access_wdata <= even_data;
    end else if (odd_valid) begin
      access_write <= 1'b1;
      access_odd   <= 1'b1;
      access_half  <= odd_half;
      access_word  <= {1'b0, odd_word};
      access_wdata <= odd_data;
    end else if (req_valid) begin
      access_write <= req_write;
      access_odd   <= req_odd;
      access_half  <= req_half;
      access_word  <= req_word;
      access_wdata <= req_wdata;
    end
  end

  // SLOT CHECK
  // An engine access must stay in the process half and below the words
  // written there, so a late write of an abandoned job cannot reach the
  // slot that is filling.
  logic [7:0] access_limit;
  logic       access_drop;

  assign access_limit = access_odd ? odd_count : even_count;
  assign access_drop  = access_engine & ((access_half != process_half) | (access_word >= access_limit));

  assign sram_select  = access_valid & ~access_drop;
  assign sram_write   = access_write;
  assign sram_address = {access_odd, access_half, access_word[6:0]};
  assign sram_wdata   = access_wdata;

  // READ RESPONSE
  logic zero_stage1;
  logic zero_stage2;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      read_stage1 <= access_engine & ~access_write;
      read_stage2 <= read_stage1;
    end
  end

  always_ff @(posedge gated_clk) begin
    zero_stage1 <= access_drop;
    zero_stage2 <= zero_stage1;
  end

  assign rsp_valid = read_stage2;
  assign rsp_data  = (read_stage2 & ~zero_stage2) ? sram_rdata : 64'd0;

  // NO ENGINE ACCESS LEAVES ITS SLOT
  assert property (@(posedge clk) disable iff (!rst_n)
    (sram_select & access_engine) |-> ((access_half == process_half) & (access_word < access_limit) & (access_word < 8'd128)));

endmodule
