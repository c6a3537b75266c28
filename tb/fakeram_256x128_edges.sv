module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];
  logic         clock_fell = 1'b0;

  // one port: a write replaces the row and does not read, so rd_out keeps
  // the last vector read, as it does in every cycle without ce_in
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

  // clock gate check
  // revision D gates this clock with ce_in, so every edge must come with it.
  // An edge before the clock has first fallen is not judged, because a gate
  // model whose latch has not yet been evaluated holds its start value.
  always_ff @(posedge clk) begin
    if (clock_fell && !ce_in)
      $error("%m: clock edge without ce_in");
  end

  always_ff @(negedge clk) begin
    clock_fell <= 1'b1;
  end

endmodule
