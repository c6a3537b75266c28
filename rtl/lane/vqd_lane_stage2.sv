module vqd_lane_stage2 (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         stage_enable,
  input  logic         start,
  input  logic [1:0]   rate,
  input  logic         valid2,
  input  logic [1:0]   substream2,
  input  logic [1:0]   slot2,
  input  logic         last2,
  input  logic [6:0]   context2,
  input  logic [15:0]  range2,
  input  logic [15:0]  window2,
  input  logic [9:0]   triple2,
  input  logic [224:0] cdf2,
  input  logic [3:0]   base_from_update2,
  output logic         valid3,
  output logic [1:0]   substream3,
  output logic [1:0]   slot3,
  output logic         last3,
  output logic [6:0]   context3,
  output logic [15:0]  range3,
  output logic [15:0]  window3,
  output logic [9:0]   triple3,
  output logic [15:1]  below3,
  output logic [15:0]  hit3,
  output logic [224:0] cdf3,
  output logic [11:0]  rate3,
  output logic [3:0]   base_from_update3
);

  logic         gated_clock;
  logic [15:1]  below;
  logic [16:0]  above;
  logic [15:0]  hit;
  logic [2:0]   rate_select;

  // fifteen bound compares
  for (genvar k = 1; k < 16; k++) begin : g_bound
    vqd_lane_bound_compare #(
      .INDEX(k)
    ) u_compare (
      .range_high(range2[15:8]),
      .triple    (triple2),
      .frequency (cdf2[15*(k-1) + 6 +: 9]),
      .window    (window2),
      .below     (below[k])
    );
  end

  // one-hot symbol
  assign above = {1'b0, below, 1'b1};

  for (genvar k = 0; k < 16; k++) begin : g_hit
    assign hit[k] = above[k] & ~above[k+1];
  end

  assign rate_select = {rate == 2'd2, rate == 2'd1, rate == 2'd0};

  vqd_clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (stage_enable),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    if (reset | start)
      valid3 <= 1'b0;
    else
      valid3 <= valid2;
  end

  always_ff @(posedge gated_clock) begin
    substream3 <= substream2;
    slot3 <= slot2;
    last3 <= last2;
    context3 <= context2;
    range3 <= range2;
    window3 <= window2;
    triple3 <= triple2;
    below3 <= below;
    hit3 <= hit;
    cdf3 <= cdf2;
    base_from_update3 <= base_from_update2;
    rate3 <= {4{rate_select}};
  end

endmodule
