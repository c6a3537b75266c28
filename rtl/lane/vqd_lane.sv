module vqd_lane (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        sub_valid,
  input  logic [63:0] sub_data,
  input  logic [1:0]  sub_substream,
  input  logic        sub_last,
  output logic [3:0]  sub_ready,
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_rate,
  input  logic [11:0] cfg_width,
  input  logic [15:0] cfg_length,
  input  logic [47:0] cfg_column,
  output logic        cfg_done,
  output logic        cfg_pending,
  output logic [3:0]  cfg_underrun,
  output logic        idx_valid,
  output logic [11:0] idx_index,
  output logic [2:0]  idx_tag,
  input  logic        idx_ready,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  logic [5:0]   reset;
  logic         start;
  logic [47:0]  start_column;
  logic         init;
  logic [6:0]   init_address;
  logic [1:0]   rate;
  logic [11:0]  width;
  logic         advance;
  logic         stage_enable;
  logic         decoding;
  logic [1:0]   substream;
  logic [1:0]   slot;
  logic         last_group;
  logic         last_round;
  logic [3:0]   commit;
  logic [3:0]   band_end;
  logic         push;
  logic [3:0]   bits_ok;
  logic [3:0]   can_store;
  logic         fifo_full_kept;
  logic         fifo_pop;
  logic         fifo_empty;
  logic [6:0]   context0;
  logic [4:0]   shift;
  logic [767:0] words;
  logic [7:0]   read_word;
  logic [23:0]  read_bit;
  logic [19:0]  available;
  logic [15:0]  range0;
  logic [15:0]  window0;
  logic         valid1;
  logic [1:0]   substream1;
  logic [1:0]   slot1;
  logic         last1;
  logic [6:0]   context1;
  logic [15:0]  range1;
  logic [15:0]  window1;
  logic [4:0]   shift1;
  logic [5:0]   bit1;
  logic [4:0]   available1;
  logic [11:0]  pick_current1;
  logic [11:0]  pick_next1;
  logic [3:0]   from_update1;
  logic [3:0]   from_adapt1;
  logic         base_from_update1;
  logic         valid2;
  logic [1:0]   substream2;
  logic [1:0]   slot2;
  logic         last2;
  logic [6:0]   context2;
  logic [15:0]  range2;
  logic [15:0]  window2;
  logic [9:0]   triple2;
  logic [224:0] cdf2;
  logic [3:0]   base_from_update2;
  logic         valid3;
  logic [1:0]   substream3;
  logic [1:0]   slot3;
  logic         last3;
  logic [6:0]   context3;
  logic [15:0]  range3;
  logic [15:0]  window3;
  logic [9:0]   triple3;
  logic [15:1]  below3;
  logic [15:0]  hit3;
  logic [224:0] cdf3;
  logic [11:0]  rate3;
  logic [3:0]   base_from_update3;
  logic [3:0]   symbol;
  logic [224:0] update_next;
  logic [224:0] update;
  logic [7:0]   index_high;
  logic [255:0] read_data;
  logic [224:0] read_cdf;
  logic [255:0] write_data;
  logic [224:0] cdf_write;
  logic [224:0] uniform;
  logic         write_enable;
  logic [6:0]   write_address;

  // reset register copies
  always_ff @(posedge clk_core) begin
    reset <= {6{~rst_core_n}};
  end

  assign scan_out = 10'd0;

  vqd_lane_control u_control (
    .clk           (clk_core),
    .reset         (reset[0]),
    .port_reset    (~rst_core_n),
    .cfg_valid     (cfg_valid),
    .cfg_rate      (cfg_rate),
    .cfg_width     (cfg_width),
    .cfg_length    (cfg_length),
    .cfg_column    (cfg_column),
    .cfg_done      (cfg_done),
    .cfg_pending   (cfg_pending),
    .start         (start),
    .start_column  (start_column),
    .init          (init),
    .init_address  (init_address),
    .rate          (rate),
    .width         (width),
    .advance       (advance),
    .stage_enable  (stage_enable),
    .decoding      (decoding),
    .substream     (substream),
    .slot          (slot),
    .last_group    (last_group),
    .last_round    (last_round),
    .commit        (commit),
    .band_end      (band_end),
    .push          (push),
    .bits_ok       (bits_ok),
    .can_store     (can_store),
    .sub_valid     (sub_valid),
    .sub_substream (sub_substream),
    .valid1        (valid1),
    .valid2        (valid2),
    .valid3        (valid3),
    .slot2         (slot2),
    .slot3         (slot3),
    .fifo_full_kept(fifo_full_kept),
    .fifo_pop      (fifo_pop),
    .fifo_empty    (fifo_empty)
  );

  // bit buffers
  for (genvar t = 0; t < 4; t++) begin : g_buffer
    vqd_lane_bit_buffer u_buffer (
      .clk       (clk_core),
      .reset     (reset[1]),
      .scan_en   (scan_en),
      .start     (start),
      .advance   (advance),
      .word_valid(sub_valid & (sub_substream == 2'(t))),
      .word_data (sub_data),
      .word_last (sub_last),
      .commit    (commit[t]),
      .shift     (shift),
      .range_in  (range0),
      .band_end  (band_end[t]),
      .ready     (sub_ready[t]),
      .bits_ok   (bits_ok[t]),
      .can_store (can_store[t]),
      .words     (words[192*t +: 192]),
      .read_word (read_word[2*t +: 2]),
      .read_bit  (read_bit[6*t +: 6]),
      .available (available[5*t +: 5]),
      .underrun  (cfg_underrun[t])
    );
  end

  vqd_lane_history u_history (
    .clk             (clk_core),
    .reset           (reset[2]),
    .scan_en         (scan_en),
    .start           (start),
    .start_column    (start_column),
    .width           (width),
    .substream       (substream),
    .slot            (slot),
    .last_group      (last_group),
    .commit          (commit),
    .context0        (context0),
    .result_valid    (advance & valid3),
    .result_substream(substream3),
    .result_slot     (slot3),
    .result_symbol   (symbol),
    .index_high      (index_high)
  );

  // decode pipeline
  vqd_lane_stage0 u_stage0 (
    .clk              (clk_core),
    .reset            (reset[3]),
    .scan_en          (scan_en),
    .stage_enable     (stage_enable),
    .start            (start),
    .decoding         (decoding),
    .substream        (substream),
    .slot             (slot),
    .last_round       (last_round),
    .context0         (context0),
    .range_in         (range0),
    .window_in        (window0),
    .read_word        (read_word),
    .read_bit         (read_bit),
    .available        (available),
    .valid2           (valid2),
    .context2         (context2),
    .valid3           (valid3),
    .context3         (context3),
    .shift            (shift),
    .valid1           (valid1),
    .substream1       (substream1),
    .slot1            (slot1),
    .last1            (last1),
    .context1         (context1),
    .range1           (range1),
    .window1          (window1),
    .shift1           (shift1),
    .bit1             (bit1),
    .available1       (available1),
    .pick_current1    (pick_current1),
    .pick_next1       (pick_next1),
    .from_update1     (from_update1),
    .from_adapt1      (from_adapt1),
    .base_from_update1(base_from_update1)
  );

  vqd_lane_stage1 u_stage1 (
    .clk              (clk_core),
    .reset            (reset[3]),
    .scan_en          (scan_en),
    .stage_enable     (stage_enable),
    .start            (start),
    .valid1           (valid1),
    .substream1       (substream1),
    .slot1            (slot1),
    .last1            (last1),
    .context1         (context1),
    .range1           (range1),
    .window1          (window1),
    .shift1           (shift1),
    .bit1             (bit1),
    .available1       (available1),
    .pick_current1    (pick_current1),
    .pick_next1       (pick_next1),
    .from_update1     (from_update1),
    .from_adapt1      (from_adapt1),
    .base_from_update1(base_from_update1),
    .words            (words),
    .read_data        (read_cdf),
    .update           (update),
    .update_next      (update_next),
    .valid2           (valid2),
    .substream2       (substream2),
    .slot2            (slot2),
    .last2            (last2),
    .context2         (context2),
    .range2           (range2),
    .window2          (window2),
    .triple2          (triple2),
    .cdf2             (cdf2),
    .base_from_update2(base_from_update2)
  );

  vqd_lane_stage2 u_stage2 (
    .clk              (clk_core),
    .reset            (reset[4]),
    .scan_en          (scan_en),
    .stage_enable     (stage_enable),
    .start            (start),
    .rate             (rate),
    .valid2           (valid2),
    .substream2       (substream2),
    .slot2            (slot2),
    .last2            (last2),
    .context2         (context2),
    .range2           (range2),
    .window2          (window2),
    .triple2          (triple2),
    .cdf2             (cdf2),
    .base_from_update2(base_from_update2),
    .valid3           (valid3),
    .substream3       (substream3),
    .slot3            (slot3),
    .last3            (last3),
    .context3         (context3),
    .range3           (range3),
    .window3          (window3),
    .triple3          (triple3),
    .below3           (below3),
    .hit3             (hit3),
    .cdf3             (cdf3),
    .rate3            (rate3),
    .base_from_update3(base_from_update3)
  );

  vqd_lane_stage3 u_stage3 (
    .clk              (clk_core),
    .reset            (reset[4]),
    .scan_en          (scan_en),
    .stage_enable     (stage_enable),
    .start            (start),
    .valid3           (valid3),
    .range3           (range3),
    .window3          (window3),
    .triple3          (triple3),
    .below3           (below3),
    .hit3             (hit3),
    .cdf3             (cdf3),
    .rate3            (rate3),
    .base_from_update3(base_from_update3),
    .symbol           (symbol),
    .update_next      (update_next),
    .update           (update),
    .range0           (range0),
    .window0          (window0)
  );

  // uniform cdf for frame start
  for (genvar k = 1; k < 16; k++) begin : g_uniform
    assign uniform[15*(k-1) +: 15] = 15'(2048 * k);
  end

  assign cdf_write = init ? uniform : update_next;
  assign write_enable = init | (advance & valid3);
  assign write_address = init ? init_address : context3;

  // cdf SRAMs
  for (genvar g = 0; g < 4; g++) begin : g_ram
    localparam int Width = (g == 3) ? 45 : 60;

    assign write_data[64*g +: 64] = 64'(cdf_write[60*g +: Width]);
    assign read_cdf[60*g +: Width] = read_data[64*g +: Width];

    vqd_cdf_ram u_ram (
      .clk          (clk_core),
      .read_enable  (advance),
      .read_address (context0),
      .read_data    (read_data[64*g +: 64]),
      .write_enable (write_enable),
      .write_address(write_address),
      .write_data   (write_data[64*g +: 64])
    );
  end

  vqd_lane_index_fifo u_index_fifo (
    .clk       (clk_core),
    .reset     (reset[5]),
    .push      (push),
    .push_index({index_high, symbol}),
    .push_tag  ({last3, substream3}),
    .idx_ready (idx_ready),
    .idx_valid (idx_valid),
    .idx_index (idx_index),
    .idx_tag   (idx_tag),
    .pop       (fifo_pop),
    .full_kept (fifo_full_kept),
    .empty     (fifo_empty)
  );

endmodule
