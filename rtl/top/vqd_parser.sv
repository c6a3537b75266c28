module vqd_parser (
  input  logic        clk_core,
  input  logic        reset,
  input  logic        stream_reset,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_last,
  output logic        word_ready,
  output logic        split_valid,
  output logic [63:0] split_data,
  output logic [3:0]  split_band,
  output logic        split_last,
  input  logic        split_ready,
  input  logic        split_idle,
  input  logic [15:0] sub_ready,
  output logic [3:0]  cfg_valid,
  output logic [1:0]  cfg_rate,
  output logic [11:0] cfg_width,
  output logic [15:0] cfg_length,
  output logic [47:0] cfg_column,
  input  logic [3:0]  cfg_done,
  input  logic [3:0]  cfg_pending,
  input  logic [3:0]  idx_valid,
  output logic        cbw_valid,
  output logic [11:0] cbw_index,
  output logic        cbw_half,
  output logic [63:0] cbw_data,
  input  logic        cbw_idle,
  input  logic        assembler_idle,
  output logic        err_packet,
  output logic        err_stream_reset
);

  typedef enum logic [3:0] {
    HEADER,
    DATA,
    DROP,
    LOAD_WAIT,
    LOAD,
    DIVIDE,
    PREPARE,
    COLUMNS,
    CLOSE_WAIT,
    CLOSE
  } state_t;

  state_t      state;
  logic [15:0] band_open;
  logic [59:0] entries;
  logic [12:0] remaining;
  logic [11:0] load_index;
  logic        load_half;
  logic [11:0] accumulator;
  logic [11:0] length_residue;
  logic [12:0] offset;
  logic        phase;
  logic [11:0] sum_held;
  logic [12:0] difference_held;
  logic        advance;
  logic [3:0]  step;
  logic        close_request;

  logic [3:0]  done_seen;
  logic [3:0]  pending_seen;
  logic [3:0]  request_seen;
  logic        codebook_idle_seen;
  logic        quiet;
  logic        quiet_seen;
  logic [15:0] ready_seen;

  logic [3:0]  word_type;
  logic        type_data;
  logic        type_config;
  logic        type_load;
  logic        config_legal;
  logic        frame_open;
  logic [3:0]  entry_band;
  logic        entry_last;
  logic        entry_open;
  logic [3:0]  next_band;
  logic        next_open;
  logic        pop;
  logic        cut_short;
  logic        header_error;
  logic        frame_start;
  logic [15:0] close_candidates;
  logic [3:0]  close_band;
  logic        close_send;
  logic [12:0] addend;
  logic [11:0] sum;
  logic [12:0] difference;
  logic [11:0] residue;
  logic        load_beat;
  logic        load_clk;
  logic        counter_load;
  logic        counter_clk;

  // header decode
  assign word_type = word_data[63:60];
  assign type_data = (word_type != 4'd0) & (word_type <= 4'd12);
  assign type_config = word_type == 4'd13;
  assign type_load = word_type == 4'd14;
  assign config_legal = (word_data[59:58] != 2'd3) & (word_data[57:46] != 12'd0) & (word_data[45:30] != 16'd0);
  assign frame_open = |band_open;
  assign entry_band = entries[3:0];
  assign entry_last = entries[4];
  assign next_band = entries[8:5];
  assign next_open = band_open[next_band] & ~(entry_open & entry_last & (next_band == entry_band));

  assign header_error = ~type_data & ~type_config & ~type_load
                      | type_config & (frame_open | ~config_legal)
                      | type_load & (frame_open | word_last)
                      | type_data & (~frame_open | word_last);
  assign frame_start = type_config & ~frame_open & config_legal;

  // word acceptance
  always_comb begin
    case (state)
      HEADER:  word_ready = ~stream_reset;
      DATA:    word_ready = ~stream_reset & (~entry_open | split_ready);
      DROP:    word_ready = ~stream_reset;
      LOAD:    word_ready = ~stream_reset;
      default: word_ready = 1'b0;
    endcase
  end

  assign pop = word_valid & word_ready;
  assign load_beat = (state == LOAD) & pop;
  assign cut_short = word_last & (remaining != 13'd0);

  // end of open bands after a stream reset
  always_comb begin
    close_band = 4'd0;
    for (int band = 15; band >= 0; band--) begin
      if (close_candidates[band]) begin
        close_band = 4'(band);
      end
    end
  end

  assign close_candidates = band_open & ready_seen;
  assign close_send = (state == CLOSE) & (|close_candidates) & split_ready;

  // splitter port
  assign split_valid = close_send | (state == DATA) & word_valid & ~stream_reset & entry_open;
  assign split_data = (state == CLOSE) ? 64'd0 : word_data;
  assign split_band = (state == CLOSE) ? close_band : entry_band;
  assign split_last = (state == CLOSE) | entry_last;

  // L mod W by restoring division, then the start columns by modular addition,
  // two cycles a step. The sum and the sum less W are formed side by side from
  // the offset register, which holds -W during the division and (L mod W) - W
  // for the columns, and are registered before the choice.
  assign addend = (state == DIVIDE) ? {accumulator, entries[45]} : {1'b0, accumulator};
  assign sum = addend[11:0] + length_residue;
  assign difference = addend + offset;
  assign residue = difference_held[12] ? sum_held : difference_held[11:0];
  assign advance = (step != 4'd0) | phase | ~|pending_seen;

  always_ff @(posedge clk_core) begin
    sum_held <= sum;
    difference_held <= difference;
  end

  // lane and codebook status, registered across the top
  assign quiet = &done_seen & ~|pending_seen & codebook_idle_seen & assembler_idle & ~|request_seen;

  always_ff @(posedge clk_core) begin
    done_seen <= cfg_done;
    pending_seen <= cfg_pending;
    request_seen <= idx_valid;
    codebook_idle_seen <= cbw_idle;
    ready_seen <= sub_ready;
    quiet_seen <= quiet;
  end

  // packet control
  always_ff @(posedge clk_core) begin
    if (reset) begin
      state <= HEADER;
      band_open <= '0;
      close_request <= 1'b0;
      err_packet <= 1'b0;
      err_stream_reset <= 1'b0;
      cfg_valid <= '0;
    end else begin
      cfg_valid <= '0;

      case (state)
        HEADER: begin
          if (stream_reset) begin
            if (frame_open) begin
              state <= CLOSE_WAIT;
            end
          end else if (word_valid) begin
            if (header_error) begin
              err_packet <= 1'b1;
            end
            if (frame_start) begin
              err_packet <= 1'b0;
              err_stream_reset <= 1'b0;
              band_open <= '1;
              state <= DIVIDE;
            end else if (type_data & ~word_last) begin
              state <= frame_open ? DATA : DROP;
            end else if (type_load & ~word_last) begin
              state <= frame_open ? DROP : LOAD_WAIT;
            end
          end
        end

        DATA: begin
          if (stream_reset) begin
            state <= CLOSE_WAIT;
          end else if (pop) begin
            if (~entry_open | cut_short) begin
              err_packet <= 1'b1;
            end
            if (entry_open & entry_last) begin
              band_open[entry_band] <= 1'b0;
            end
            if (word_last | (remaining == 13'd0)) begin
              state <= HEADER;
            end
          end
        end

        DROP: begin
          if (stream_reset) begin
            state <= frame_open ? CLOSE_WAIT : HEADER;
          end else if (pop) begin
            if (cut_short) begin
              err_packet <= 1'b1;
            end
            if (word_last | (remaining == 13'd0)) begin
              state <= HEADER;
            end
          end
        end

        LOAD_WAIT: begin
          if (stream_reset) begin
            state <= HEADER;
          end else if (quiet & quiet_seen) begin
            state <= LOAD;
          end
        end

        LOAD: begin
          if (stream_reset) begin
            state <= HEADER;
          end else if (pop) begin
            if (cut_short) begin
              err_packet <= 1'b1;
            end
            if (word_last | (remaining == 13'd0)) begin
              state <= HEADER;
            end
          end
        end

        DIVIDE: begin
          if (stream_reset) begin
            close_request <= 1'b1;
          end
          if (phase & (step == 4'd15)) begin
            state <= PREPARE;
          end
        end

        PREPARE: begin
          if (stream_reset) begin
            close_request <= 1'b1;
          end
          state <= COLUMNS;
        end

        // lane l takes columns 4l to 4l+3 with its own one-cycle cfg_valid
        COLUMNS: begin
          if (stream_reset) begin
            close_request <= 1'b1;
          end
          if (advance & phase) begin
            if (step[1:0] == 2'd3) begin
              cfg_valid[step[3:2]] <= 1'b1;
            end
            if (step == 4'd15) begin
              close_request <= 1'b0;
              state <= (close_request | stream_reset) ? CLOSE_WAIT : HEADER;
            end
          end
        end

        // the splitter drains first, so that the lane ready flags seen here are current
        CLOSE_WAIT: begin
          if (split_idle) begin
            state <= CLOSE;
          end
        end

        CLOSE: begin
          if (close_send) begin
            band_open[close_band] <= 1'b0;
            err_stream_reset <= 1'b1;
          end
          if (~frame_open) begin
            state <= HEADER;
          end
        end

        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  // packet counters; during the division the header register shifts out the
  // bits of L from its bit 45
  assign counter_load = (state == DIVIDE) & phase | (state == HEADER) & word_valid & ~stream_reset | pop;

  vqd_clock_gate u_counter_gate (
    .clk      (clk_core),
    .enable   (counter_load),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (state == DIVIDE) begin
      entries <= entries << 1;
    end else if (state == HEADER) begin
      entries <= word_data[59:0];
      remaining <= type_data ? {9'd0, word_type - 4'd1} : {word_data[47:36], 1'b1};
      load_index <= word_data[59:48];
      load_half <= 1'b0;
    end else begin
      entries <= entries >> 5;
      remaining <= remaining - 13'd1;
      if (state == LOAD) begin
        load_half <= ~load_half;
        if (load_half) begin
          load_index <= load_index + 12'd1;
        end
      end
    end
  end

  // configuration arithmetic
  always_ff @(posedge clk_core) begin
    case (state)
      HEADER: begin
        step <= '0;
        phase <= 1'b0;
        accumulator <= '0;
        length_residue <= '0;
        offset <= -{1'b0, word_data[57:46]};
      end

      DIVIDE: begin
        phase <= ~phase;
        if (phase) begin
          step <= step + 4'd1;
          accumulator <= residue;
          if (step == 4'd15) begin
            length_residue <= residue;
            accumulator <= '0;
          end
        end
      end

      PREPARE: begin
        offset <= {1'b0, length_residue} - {1'b0, cfg_width};
      end

      COLUMNS: begin
        if (advance) begin
          phase <= ~phase;
        end
        if (advance & phase) begin
          step <= step + 4'd1;
          accumulator <= residue;
          cfg_column <= {accumulator, cfg_column[47:12]};
        end
      end

      default: begin
      end
    endcase
  end

  // The open flag of the current entry is a register, so that a data word is
  // taken without the band multiplexer in its path.
  always_ff @(posedge clk_core) begin
    if (state == HEADER) begin
      entry_open <= band_open[word_data[3:0]];
    end else if ((state == DATA) & pop) begin
      entry_open <= next_open;
    end
  end

  // frame geometry
  always_ff @(posedge clk_core) begin
    if ((state == HEADER) & word_valid & ~stream_reset & frame_start) begin
      cfg_rate <= word_data[59:58];
      cfg_width <= word_data[57:46];
      cfg_length <= word_data[45:30];
    end
  end

  // codebook write beats
  always_ff @(posedge clk_core) begin
    if (reset) begin
      cbw_valid <= 1'b0;
    end else begin
      cbw_valid <= load_beat;
    end
  end

  vqd_clock_gate u_load_gate (
    .clk      (clk_core),
    .enable   (load_beat),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    cbw_data <= word_data;
    cbw_index <= load_index;
    cbw_half <= load_half;
  end

endmodule
