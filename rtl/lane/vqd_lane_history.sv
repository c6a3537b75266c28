module vqd_lane_history (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic [47:0] start_column,
  input  logic [11:0] width,
  input  logic [1:0]  substream,
  input  logic [1:0]  slot,
  input  logic        last_group,
  input  logic [3:0]  commit,
  output logic [6:0]  context0,
  input  logic        result_valid,
  input  logic [1:0]  result_substream,
  input  logic [1:0]  result_slot,
  input  logic [3:0]  result_symbol,
  output logic [7:0]  index_high
);

  logic [2:0]   head [4];
  logic [3:0]   leading [4];
  logic [3:0]   middle [4];
  logic [2:0]   previous [4];
  logic [11:0]  column [4];
  logic [3:0]   no_left;
  logic [3:0]   shift_gated_clock;
  logic [2:0]   left_symbol;
  logic [2:0]   previous_symbol;

  for (genvar t = 0; t < 4; t++) begin : g_substream
    logic [119:0] left;
    logic         group_end;
    logic         position_end;
    logic         row_end;

    assign group_end = commit[t] & (slot == 2'd2);
    assign position_end = group_end & last_group;
    assign row_end = (column[t] == width - 12'd1);

    // left position, bits 3:1 only
    vqd_clock_gate u_shift_gate (
      .clk      (clk),
      .enable   (group_end),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(shift_gated_clock[t])
    );

    always_ff @(posedge shift_gated_clock[t]) begin
      left <= {leading[t][3:1], left[119:3]};
    end

    assign head[t] = left[2:0];

    always_ff @(posedge clk) begin
      if (start)
        previous[t] <= 3'd0;
      else if (group_end)
        previous[t] <= last_group ? 3'd0 : leading[t][3:1];
    end

    always_ff @(posedge clk) begin
      if (start) begin
        column[t] <= start_column[12*t +: 12];
        no_left[t] <= 1'b1;
      end else if (position_end) begin
        column[t] <= row_end ? 12'd0 : column[t] + 12'd1;
        no_left[t] <= row_end;
      end
    end

    // current index symbols
    always_ff @(posedge clk) begin
      if (result_valid & (result_substream == 2'(t)) & (result_slot == 2'd0))
        leading[t] <= result_symbol;
    end

    always_ff @(posedge clk) begin
      if (result_valid & (result_substream == 2'(t)) & (result_slot == 2'd1))
        middle[t] <= result_symbol;
    end
  end

  // context of the symbol in S0
  assign left_symbol = no_left[substream] ? 3'd0 : head[substream];
  assign previous_symbol = previous[substream];

  always_comb begin
    case (slot)
      2'd0: context0 = {1'b0, left_symbol, previous_symbol};
      2'd1: context0 = {2'b10, left_symbol[2:1], previous_symbol};
      default: context0 = {2'b11, left_symbol[2:1], previous_symbol};
    endcase
  end

  assign index_high = {leading[result_substream], middle[result_substream]};

endmodule
