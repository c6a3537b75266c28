module vqd_lane_stage0 (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        stage_enable,
  input  logic        start,
  input  logic        decoding,
  input  logic [1:0]  substream,
  input  logic [1:0]  slot,
  input  logic        last_round,
  input  logic [6:0]  context0,
  input  logic [15:0] range_in,
  input  logic [15:0] window_in,
  input  logic [7:0]  read_word,
  input  logic [23:0] read_bit,
  input  logic [19:0] available,
  input  logic        valid2,
  input  logic [6:0]  context2,
  input  logic        valid3,
  input  logic [6:0]  context3,
  output logic [4:0]  shift,
  output logic        valid1,
  output logic [1:0]  substream1,
  output logic [1:0]  slot1,
  output logic        last1,
  output logic [6:0]  context1,
  output logic [15:0] range1,
  output logic [15:0] window1,
  output logic [4:0]  shift1,
  output logic [5:0]  bit1,
  output logic [4:0]  available1,
  output logic [11:0] pick_current1,
  output logic [11:0] pick_next1,
  output logic [3:0]  from_update1,
  output logic [3:0]  from_adapt1,
  output logic        base_from_update1
);

  logic        gated_clock;
  logic [15:0] range_normal;
  logic [1:0]  word_now;
  logic [1:0]  word_after;
  logic [11:0] pick_current;
  logic [11:0] pick_next;

  // leading-zero count, 16 for the cleared state at band start
  always_comb begin
    shift = 5'd16;
    for (int i = 0; i < 16; i++) begin
      if (range_in[i])
        shift = 5'(15 - i);
    end
  end

  assign range_normal = shift[4] ? 16'hFFFF : (range_in << shift[3:0]);

  // refill word selects
  assign word_now = read_word[2*substream +: 2];
  assign word_after = (word_now == 2'd2) ? 2'd0 : word_now + 2'd1;

  always_comb begin
    pick_current = 12'd0;
    pick_next = 12'd0;
    pick_current[3*substream + word_now] = 1'b1;
    pick_next[3*substream + word_after] = 1'b1;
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
      valid1 <= 1'b0;
    else
      valid1 <= decoding;
  end

  always_ff @(posedge gated_clock) begin
    substream1 <= substream;
    slot1 <= slot;
    last1 <= last_round;
    context1 <= context0;
    range1 <= range_normal;
    window1 <= window_in;
    shift1 <= shift;
    bit1 <= read_bit[6*substream +: 6];
    available1 <= available[5*substream +: 5];
    pick_current1 <= pick_current;
    pick_next1 <= pick_next;
  end

  // bypass selects, one copy for each SRAM group
  always_ff @(posedge gated_clock) begin
    from_update1 <= {4{valid3 & (context0 == context3)}};
    from_adapt1 <= {4{valid2 & (context0 == context2)}};
    base_from_update1 <= valid1 & (context0 == context1);
  end

endmodule
