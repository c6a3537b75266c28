module vqd_splitter (
  input  logic        clk_core,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [3:0]  in_band,
  input  logic        in_last,
  output logic        in_ready,
  output logic        idle,
  output logic [3:0]  sub_valid,
  output logic [63:0] sub_data,
  output logic [1:0]  sub_substream,
  output logic        sub_last,
  input  logic [15:0] sub_ready
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic [3:0]  skid_band;
  logic        skid_last;
  logic [3:0]  lane_ready;
  logic        taken;
  logic        out_free;
  logic        out_load;
  logic        skid_load;
  logic [1:0]  next_lane_number;
  logic [3:0]  next_lane;
  logic        out_clk;
  logic        skid_clk;

  // The lane's ready flag is exact in the cycle, so a word leaves without a
  // bubble. in_ready is a copy of the empty skid register, kept apart from its
  // wide select.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_ready[lane] = sub_ready[4 * lane + sub_substream];
    assign next_lane[lane] = next_lane_number == lane;
  end

  assign taken = |(sub_valid & lane_ready);
  assign out_free = ~|sub_valid | taken;
  assign out_load = out_free & (skid_valid | in_valid);
  assign skid_load = ~out_free & in_valid & ~skid_valid;
  assign next_lane_number = skid_valid ? skid_band[3:2] : in_band[3:2];
  assign idle = ~|sub_valid & ~skid_valid;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      sub_valid <= '0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~skid_load & (~skid_valid | out_free);
      if (out_free) begin
        sub_valid <= out_load ? next_lane : 4'd0;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (out_free) begin
        skid_valid <= 1'b0;
      end
    end
  end

  // output word
  vqd_clock_gate u_out_gate (
    .clk      (clk_core),
    .enable   (out_load),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      sub_data <= skid_data;
      sub_substream <= skid_band[1:0];
      sub_last <= skid_last;
    end else begin
      sub_data <= in_data;
      sub_substream <= in_band[1:0];
      sub_last <= in_last;
    end
  end

  // skid word
  vqd_clock_gate u_skid_gate (
    .clk      (clk_core),
    .enable   (skid_load),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
    skid_band <= in_band;
    skid_last <= in_last;
  end

endmodule
