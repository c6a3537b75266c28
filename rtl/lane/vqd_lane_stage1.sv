module vqd_lane_stage1 (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         stage_enable,
  input  logic         start,
  input  logic         valid1,
  input  logic [1:0]   substream1,
  input  logic [1:0]   slot1,
  input  logic         last1,
  input  logic [6:0]   context1,
  input  logic [15:0]  range1,
  input  logic [15:0]  window1,
  input  logic [4:0]   shift1,
  input  logic [5:0]   bit1,
  input  logic [4:0]   available1,
  input  logic [11:0]  pick_current1,
  input  logic [11:0]  pick_next1,
  input  logic [3:0]   from_update1,
  input  logic [3:0]   from_adapt1,
  input  logic         base_from_update1,
  input  logic [767:0] words,
  input  logic [224:0] read_data,
  input  logic [224:0] update,
  input  logic [224:0] update_next,
  output logic         valid2,
  output logic [1:0]   substream2,
  output logic [1:0]   slot2,
  output logic         last2,
  output logic [6:0]   context2,
  output logic [15:0]  range2,
  output logic [15:0]  window2,
  output logic [9:0]   triple2,
  output logic [224:0] cdf2,
  output logic [3:0]   base_from_update2
);

  logic         gated_clock;
  logic [63:0]  current_word;
  logic [14:0]  next_word;
  logic [78:0]  span;
  logic [78:0]  span_aligned;
  logic [15:0]  fresh_mask;
  logic [15:0]  fresh;
  logic [31:0]  joined;
  logic [15:0]  window_filled;
  logic [9:0]   triple;
  logic [224:0] cdf;

  // refill from the bit buffer
  always_comb begin
    current_word = 64'd0;
    next_word = 15'd0;
    for (int j = 0; j < 12; j++) begin
      current_word = current_word | ({64{pick_current1[j]}} & words[64*j +: 64]);
      next_word = next_word | ({15{pick_next1[j]}} & words[64*j + 49 +: 15]);
    end
  end

  assign span = {current_word, next_word};
  assign span_aligned = span << bit1;

  // bits past a band-last word read as zero
  always_comb begin
    for (int i = 0; i < 16; i++)
      fresh_mask[15 - i] = (5'(i) < available1);
  end

  assign fresh = span_aligned[78:63] & fresh_mask;
  assign joined = {window1, fresh} << shift1;
  assign window_filled = joined[31:16];

  // triple range for radix-4 rows
  assign triple = {1'b0, range1[15:8], 1'b0} + {2'b0, range1[15:8]};

  // first and second bypass
  for (genvar g = 0; g < 4; g++) begin : g_group
    localparam int Low = 60 * g;
    localparam int Width = (g == 3) ? 45 : 60;

    assign cdf[Low +: Width] = from_adapt1[g] ? update_next[Low +: Width] : (from_update1[g] ? update[Low +: Width] : read_data[Low +: Width]);
  end

  vqd_clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (stage_enable),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    if (reset | start)
      valid2 <= 1'b0;
    else
      valid2 <= valid1;
  end

  always_ff @(posedge gated_clock) begin
    substream2 <= substream1;
    slot2 <= slot1;
    last2 <= last1;
    context2 <= context1;
    range2 <= range1;
    window2 <= window_filled;
    triple2 <= triple;
    cdf2 <= cdf;
    base_from_update2 <= {4{base_from_update1}};
  end

endmodule
