module vqd_lane_stage3 (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         stage_enable,
  input  logic         start,
  input  logic         valid3,
  input  logic [15:0]  range3,
  input  logic [15:0]  window3,
  input  logic [9:0]   triple3,
  input  logic [15:1]  below3,
  input  logic [15:0]  hit3,
  input  logic [224:0] cdf3,
  input  logic [11:0]  rate3,
  input  logic [3:0]   base_from_update3,
  output logic [3:0]   symbol,
  output logic [224:0] update_next,
  output logic [224:0] update,
  output logic [15:0]  range0,
  output logic [15:0]  window0
);

  logic        gated_clock;
  logic [8:0]  frequency_low;
  logic [84:0] low_rows;
  logic [8:0]  interval [15];
  logic [8:0]  width_low;
  logic [84:0] width_rows;
  logic        low_odd;
  logic        high_bit;
  logic        high_odd;
  logic [17:0] range_inner;
  logic [17:0] range_top;
  logic [17:0] window_twice;
  logic [15:0] range_next;
  logic [15:0] window_next;
  logic [224:0] base;

  // interval widths
  assign interval[0] = cdf3[6 +: 9];

  for (genvar k = 1; k < 15; k++) begin : g_width
    assign interval[k] = cdf3[15*k + 6 +: 9] - cdf3[15*(k-1) + 6 +: 9];
  end

  // symbol and bound selects
  always_comb begin
    symbol = 4'd0;
    frequency_low = 9'd0;
    width_low = 9'd0;
    high_bit = 1'b0;
    for (int k = 0; k < 16; k++) begin
      symbol = symbol | ({4{hit3[k]}} & 4'(k));
      if (k > 0)
        frequency_low = frequency_low | ({9{hit3[k]}} & cdf3[15*(k-1) + 6 +: 9]);
      if (k < 15) begin
        width_low = width_low | ({9{hit3[k]}} & interval[k]);
        high_bit = high_bit | (hit3[k] & cdf3[15*k + 6]);
      end
    end
  end

  // range and window are formed at twice their value, so that each is one sum over the rows of a single product
  vqd_lane_product_rows u_low_rows (
    .range_high(range3[15:8]),
    .triple    (triple3),
    .factor    (frequency_low),
    .rows      (low_rows)
  );

  vqd_lane_product_rows u_width_rows (
    .range_high(range3[15:8]),
    .triple    (triple3),
    .factor    (width_low),
    .rows      (width_rows)
  );

  assign low_odd = range3[8] & frequency_low[0];
  assign high_odd = range3[8] & high_bit;
  assign range_inner = 18'(width_rows[0 +: 17]) + 18'(width_rows[17 +: 17]) + 18'(width_rows[34 +: 17]) + 18'(width_rows[51 +: 17]) + 18'(width_rows[68 +: 17]) + 18'd8 + {17'd0, low_odd} - {17'd0, high_odd};
  assign range_top = {1'b0, range3, 1'b0} - 18'(low_rows[0 +: 17]) - 18'(low_rows[17 +: 17]) - 18'(low_rows[34 +: 17]) - 18'(low_rows[51 +: 17]) - 18'(low_rows[68 +: 17]) + {17'd0, low_odd} - 18'd120;
  assign window_twice = {1'b0, window3, 1'b0} - 18'(low_rows[0 +: 17]) - 18'(low_rows[17 +: 17]) - 18'(low_rows[34 +: 17]) - 18'(low_rows[51 +: 17]) - 18'(low_rows[68 +: 17]) + {17'd0, low_odd} - {11'd0, symbol, 3'b0};
  assign range_next = below3[15] ? range_top[16:1] : range_inner[16:1];
  assign window_next = window_twice[16:1];

  // third bypass
  for (genvar g = 0; g < 4; g++) begin : g_group
    localparam int Low = 60 * g;
    localparam int Width = (g == 3) ? 45 : 60;

    assign base[Low +: Width] = base_from_update3[g] ? update[Low +: Width] : cdf3[Low +: Width];
  end

  // adaptation
  for (genvar k = 1; k < 16; k++) begin : g_adapt
    vqd_lane_cdf_adapt u_adapt (
      .frequency(base[15*(k-1) +: 15]),
      .below    (below3[k]),
      .rate     (rate3[3*((k-1)/4) +: 3]),
      .adapted  (update_next[15*(k-1) +: 15])
    );
  end

  vqd_clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (stage_enable),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(gated_clock)
  );

  // a band starts from a cleared range, which renormalization turns into a 16-bit load
  always_ff @(posedge gated_clock) begin
    if (reset | start | ~valid3) begin
      range0 <= 16'd0;
      window0 <= 16'd0;
    end else begin
      range0 <= range_next;
      window0 <= window_next;
    end
  end

  always_ff @(posedge gated_clock) begin
    update <= update_next;
  end

endmodule
