module vqd_assembler (
  input  logic         clk_core,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [3:0]   ret_valid,
  input  logic [511:0] ret_data,
  input  logic [11:0]  ret_tag,
  output logic [3:0]   ret_ready,
  output logic [255:0] vec_tdata,
  output logic [3:0]   vec_tdest,
  output logic         vec_tlast,
  output logic         vec_tvalid,
  input  logic         vec_tready,
  output logic         idle
);

  logic [3:0]   in_valid;
  logic [3:0]   in_valid_next;
  logic [3:0]   in_pair;
  logic [3:0]   in_last;
  logic [1:0]   in_substream [4];
  logic [127:0] in_data [4];
  logic [3:0]   input_clk;
  logic [3:0]   load;
  logic [3:0]   consume;
  logic [3:0]   pair_next;
  logic [3:0]   request_next;
  logic [3:0]   grant;
  logic [1:0]   last_grant;
  logic [1:0]   last_grant_next;
  logic [15:0]  hold_valid;
  logic [15:0]  hold_filled;
  logic [15:0]  hold_store;
  logic [15:0]  hold_release;
  logic [15:0]  hold_clk;
  logic [127:0] hold_data [16];
  logic [127:0] lane_hold [4];

  logic         skid_valid_next;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [3:0]   beat_dest;
  logic         beat_last;
  logic         out_free;
  logic         out_load;
  logic         skid_load;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [3:0]   skid_dest;
  logic         skid_last;
  logic         out_clk;
  logic         skid_clk;

  // input registers and band holding registers
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [1:0]   arriving_substream;
    logic         arriving_pair;
    logic [127:0] data;
    logic [1:0]   tag_substream;
    logic         last;
    logic         pair;

    assign arriving_substream = ret_tag[3 * lane +: 2];
    assign load[lane] = ret_valid[lane] & ret_ready[lane];
    assign pair_next[lane] = load[lane] ? arriving_pair : in_pair[lane];
    assign consume[lane] = in_valid[lane] & (~in_pair[lane] | grant[lane]);
    assign in_valid_next[lane] = load[lane] | in_valid[lane] & ~consume[lane];
    assign arriving_pair = hold_filled[4 * lane + arriving_substream];
    assign lane_hold[lane] = hold_data[4 * lane + in_substream[lane]];

    vqd_clock_gate u_input_gate (
      .clk      (clk_core),
      .enable   (load[lane]),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(input_clk[lane])
    );

    // A vector loads only while the register is empty or holds the first vector
    // of a pair, which moves to its holding register in the same cycle. The
    // pair flag of the arriving vector therefore sees that move.
    always_ff @(posedge input_clk[lane]) begin
      data <= ret_data[128 * lane +: 128];
      if (reset) begin
        tag_substream <= '0;
        last <= 1'b0;
        pair <= 1'b0;
      end else begin
        tag_substream <= arriving_substream;
        last <= ret_tag[3 * lane + 2];
        pair <= arriving_pair;
      end
    end

    assign in_data[lane] = data;
    assign in_substream[lane] = tag_substream;
    assign in_last[lane] = last;
    assign in_pair[lane] = pair;

    always_ff @(posedge clk_core) begin
      if (reset) begin
        in_valid[lane] <= 1'b0;
        ret_ready[lane] <= 1'b0;
      end else begin
        in_valid[lane] <= in_valid_next[lane];
        ret_ready[lane] <= ~in_valid_next[lane] | ~pair_next[lane];
      end
    end

    for (genvar substream = 0; substream < 4; substream++) begin : g_band
      localparam int Band = 4 * lane + substream;

      logic [127:0] held_vector;

      assign hold_store[Band] = in_valid[lane] & ~in_pair[lane] & (in_substream[lane] == substream);
      assign hold_release[Band] = grant[lane] & (in_substream[lane] == substream);
      assign hold_filled[Band] = hold_valid[Band] | hold_store[Band];

      vqd_clock_gate u_hold_gate (
        .clk      (clk_core),
        .enable   (hold_store[Band]),
        .reset    (1'b0),
        .scan_en  (scan_en),
        .gated_clk(hold_clk[Band])
      );

      always_ff @(posedge hold_clk[Band]) begin
        held_vector <= in_data[lane];
      end

      assign hold_data[Band] = held_vector;

      always_ff @(posedge clk_core) begin
        if (reset) begin
          hold_valid[Band] <= 1'b0;
        end else if (hold_store[Band]) begin
          hold_valid[Band] <= 1'b1;
        end else if (hold_release[Band]) begin
          hold_valid[Band] <= 1'b0;
        end
      end
    end
  end

  // Round robin among lanes whose vector completes a pair. The grant is a
  // register, decided a cycle ahead from the next values of the requests, the
  // pointer and the slice, so that the wide beat multiplexer starts at a flop.
  function automatic logic [3:0] round_robin(input logic [3:0] candidates, input logic [1:0] last);
    round_robin = '0;
    for (int offset = 4; offset >= 1; offset--) begin
      if (candidates[2'(last + offset)]) begin
        round_robin = '0;
        round_robin[2'(last + offset)] = 1'b1;
      end
    end
  endfunction

  always_comb begin
    last_grant_next = last_grant;
    for (int lane = 0; lane < 4; lane++) begin
      if (grant[lane]) begin
        last_grant_next = 2'(lane);
      end
    end
  end

  assign request_next = in_valid_next & pair_next;
  assign skid_valid_next = skid_valid ? ~out_free : skid_load;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      grant <= '0;
      last_grant <= 2'd3;
    end else begin
      grant <= skid_valid_next ? 4'd0 : round_robin(request_next, last_grant_next);
      last_grant <= last_grant_next;
    end
  end

  // beat of the granted lane
  always_comb begin
    beat_data = '0;
    beat_dest = '0;
    beat_last = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      beat_data = beat_data | {256{grant[lane]}} & {in_data[lane], lane_hold[lane]};
      beat_dest = beat_dest | {4{grant[lane]}} & {2'(lane), in_substream[lane]};
      beat_last = beat_last | grant[lane] & in_last[lane];
    end
  end

  assign beat_valid = |grant;

  // two-entry output slice, vec_tready acts through the clock gates
  assign out_free = ~vec_tvalid | vec_tready;
  assign out_load = out_free & (skid_valid | beat_valid);
  assign skid_load = ~out_free & beat_valid;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      vec_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      vec_tvalid <= ~out_free | skid_valid | beat_valid;
      skid_valid <= skid_valid_next;
    end
  end

  vqd_clock_gate u_out_gate (
    .clk      (clk_core),
    .enable   (out_load),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      vec_tdata <= skid_data;
      vec_tdest <= skid_dest;
      vec_tlast <= skid_last;
    end else begin
      vec_tdata <= beat_data;
      vec_tdest <= beat_dest;
      vec_tlast <= beat_last;
    end
  end

  vqd_clock_gate u_skid_gate (
    .clk      (clk_core),
    .enable   (skid_load),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_dest <= beat_dest;
    skid_last <= beat_last;
  end

  // idle flag for codebook loads
  always_ff @(posedge clk_core) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= ~|in_valid & ~|hold_valid & ~vec_tvalid & ~skid_valid;
    end
  end

endmodule
