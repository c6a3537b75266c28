module vqd_lane_product_rows (
  input  logic [7:0]  range_high,
  input  logic [9:0]  triple,
  input  logic [8:0]  factor,
  output logic [84:0] rows
);

  logic [9:0] multiple [4];

  assign multiple[0] = 10'd0;
  assign multiple[1] = {2'b0, range_high};
  assign multiple[2] = {1'b0, range_high, 1'b0};
  assign multiple[3] = triple;

  // radix-4 partial products
  for (genvar i = 0; i < 4; i++) begin : g_row
    assign rows[17*i +: 17] = 17'(multiple[factor[2*i +: 2]]) << (2 * i);
  end

  assign rows[68 +: 17] = factor[8] ? {1'b0, range_high, 8'd0} : 17'd0;

endmodule
