module vqd_lane_bound_compare #(
  parameter int INDEX = 1
) (
  input  logic [7:0]  range_high,
  input  logic [9:0]  triple,
  input  logic [8:0]  frequency,
  input  logic [15:0] window,
  output logic        below
);

  logic [84:0] rows;
  logic [18:0] total;

  vqd_lane_product_rows u_rows (
    .range_high(range_high),
    .triple    (triple),
    .factor    (frequency),
    .rows      (rows)
  );

  // sign of product + 8k - (2 window + 2): the bound is at or below the window
  assign total = 19'(rows[0 +: 17]) + 19'(rows[17 +: 17]) + 19'(rows[34 +: 17]) + 19'(rows[51 +: 17]) + 19'(rows[68 +: 17]) + 19'(8 * INDEX) + {2'b11, ~window, 1'b0};
  assign below = total[18];

endmodule
