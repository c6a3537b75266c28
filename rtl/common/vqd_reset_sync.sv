module vqd_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  // assertion and release both pass the two stages, so no raw reset reaches logic
  vqd_sync u_sync (
    .clk(clk),
    .d  (async_rst_n),
    .q  (rst_n)
  );

endmodule
