module vqd_lane_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_rate,
  input  logic [11:0] cfg_width,
  input  logic [15:0] cfg_length,
  input  logic [47:0] cfg_column,
  output logic        cfg_done,
  output logic        cfg_pending,
  output logic        start,
  output logic [47:0] start_column,
  output logic        init,
  output logic [6:0]  init_address,
  output logic [1:0]  rate,
  output logic [11:0] width,
  output logic        advance,
  output logic        stage_enable,
  output logic        decoding,
  output logic [1:0]  substream,
  output logic [1:0]  slot,
  output logic        last_group,
  output logic        last_round,
  output logic [3:0]  commit,
  output logic [3:0]  band_end,
  output logic        push,
  input  logic [3:0]  bits_ok,
  input  logic [3:0]  can_store,
  input  logic        sub_valid,
  input  logic [1:0]  sub_substream,
  input  logic        valid1,
  input  logic        valid2,
  input  logic        valid3,
  input  logic [1:0]  slot2,
  input  logic [1:0]  slot3,
  input  logic        fifo_full_kept,
  input  logic        fifo_pop,
  input  logic        fifo_empty
);

  logic        pending_valid;
  logic [1:0]  pending_rate;
  logic [11:0] pending_width;
  logic [15:0] pending_length;
  logic [47:0] pending_column;
  logic        in_frame;
  logic [5:0]  group;
  logic [15:0] positions_left;
  logic [3:0]  ended;
  logic        frame_end;
  logic        init_last;
  logic        round_end;
  logic        decode_last;
  logic        in_frame_next;
  logic        init_next;
  logic        decoding_next;
  logic        pending_next;
  logic        valid1_next;
  logic        valid2_next;
  logic        valid3_next;
  logic        busy_next;
  logic        push_next;
  logic [3:0]  ended_next;
  logic [3:0]  covered;
  logic [3:0]  word_fills;
  logic        run_next;
  logic        advance_idle;
  logic        advance_word;
  logic        queue_room;
  logic        advance_next;

  // pending configuration
  // the port reset clears it directly, so that a configuration in the first cycle after reset is kept
  assign pending_next = cfg_valid | (pending_valid & ~start);

  always_ff @(posedge clk) begin
    if (port_reset)
      pending_valid <= 1'b0;
    else
      pending_valid <= pending_next;
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      pending_rate <= cfg_rate;
      pending_width <= cfg_width;
      pending_length <= cfg_length;
      pending_column <= cfg_column;
    end
  end

  assign start = ~reset & ~in_frame & pending_valid;
  assign start_column = pending_column;

  // frame state
  assign frame_end = in_frame & ~init & ~decoding & ~valid1 & ~valid2 & ~valid3 & fifo_empty;
  assign init_last = init & (init_address == 7'd127);
  assign round_end = advance & decoding & (substream == 2'd3);
  assign decode_last = round_end & last_round;
  assign in_frame_next = start | (in_frame & ~frame_end);
  assign init_next = start | (init & ~init_last);
  assign decoding_next = ~start & (init_last | (decoding & ~decode_last));

  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= 1'b0;
      init <= 1'b0;
      decoding <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
      init <= init_next;
      decoding <= decoding_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      init_address <= 7'd0;
    else if (init)
      init_address <= init_address + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rate <= pending_rate;
      width <= pending_width;
    end
  end

  // lane symbol position
  always_ff @(posedge clk) begin
    if (start)
      substream <= 2'd0;
    else if (advance & decoding)
      substream <= substream + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot <= 2'd0;
      group <= 6'd0;
      positions_left <= pending_length;
    end else if (round_end) begin
      if (slot == 2'd2) begin
        slot <= 2'd0;
        if (last_group) begin
          group <= 6'd0;
          positions_left <= positions_left - 16'd1;
        end else begin
          group <= group + 6'd1;
        end
      end else begin
        slot <= slot + 2'd1;
      end
    end
  end

  assign last_group = (group == 6'd39);
  assign last_round = (positions_left == 16'd1) & last_group & (slot == 2'd2);

  for (genvar t = 0; t < 4; t++) begin : g_substream
    assign commit[t] = advance & decoding & (substream == 2'(t));
    assign band_end[t] = commit[t] & last_round;
  end

  assign ended_next = start ? 4'd0 : (ended | band_end);

  always_ff @(posedge clk) begin
    if (reset)
      ended <= 4'hF;
    else
      ended <= ended_next;
  end

  // hold decision for the next cycle
  assign push = advance & valid3 & (slot3 == 2'd2);
  assign valid1_next = ~start & (advance ? decoding : valid1);
  assign valid2_next = ~start & (advance ? valid1 : valid2);
  assign valid3_next = ~start & (advance ? valid2 : valid3);
  assign busy_next = valid1_next | valid2_next | valid3_next;
  assign push_next = advance ? (valid2 & (slot2 == 2'd2)) : (valid3 & (slot3 == 2'd2));
  assign covered = ended_next | bits_ok;

  // an arriving word covers its own substream
  for (genvar t = 0; t < 4; t++) begin : g_word
    assign word_fills[t] = can_store[t] & (&(covered | (4'd1 << t)));
  end

  // sub_valid and idx_ready enter last
  assign run_next = in_frame_next & ~init_next;
  assign advance_idle = run_next & (decoding_next ? (&covered) : busy_next);
  assign advance_word = run_next & decoding_next & word_fills[sub_substream];
  assign queue_room = ~push_next | ~fifo_full_kept | fifo_pop;
  assign advance_next = (advance_idle | (sub_valid & advance_word)) & queue_room;

  always_ff @(posedge clk) begin
    if (reset)
      advance <= 1'b0;
    else
      advance <= advance_next;
  end

  assign stage_enable = advance | start;

  // status
  // the frame state takes its reset a cycle after the port, so the internal
  // reset counts here too, or cfg_done is unknown for a cycle after a short reset
  always_ff @(posedge clk) begin
    if (port_reset) begin
      cfg_done <= 1'b1;
      cfg_pending <= 1'b0;
    end else begin
      cfg_done <= ~(in_frame_next & ~reset) & ~pending_next;
      cfg_pending <= pending_next;
    end
  end

endmodule
