module vqd_top (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic [63:0]  bs_tdata,
  input  logic         bs_tlast,
  input  logic         bs_tvalid,
  output logic         bs_tready,
  output logic [255:0] vec_tdata,
  output logic [3:0]   vec_tdest,
  output logic         vec_tlast,
  output logic         vec_tvalid,
  input  logic         vec_tready,
  output logic [15:0]  err_underrun,
  output logic         err_packet,
  output logic         err_stream_reset,
  input  logic         scan_en,
  input  logic [58:0]  scan_in,
  output logic [58:0]  scan_out
);

  logic         core_rst_n_sync;
  logic         fab_rst_n_sync;
  logic         core_rst_n_fab;
  logic         core_request;
  logic         fab_reset;
  logic         fab_core_reset;
  logic         write_held;
  logic         core_hold;
  logic         core_reset;
  logic         core_reset_delayed;
  logic [3:0]   lane_rst_n;
  logic         codebook_rst_n;
  logic         parser_reset;
  logic         splitter_reset;
  logic         assembler_reset;
  logic         flag_reset;
  logic         assembler_port_reset;

  logic         word_valid;
  logic [63:0]  word_data;
  logic         word_last;
  logic         word_ready;
  logic         flush;

  logic         split_valid;
  logic [63:0]  split_data;
  logic [3:0]   split_band;
  logic         split_last;
  logic         split_ready;
  logic         split_idle;

  logic [3:0]   sub_valid;
  logic [63:0]  sub_data;
  logic [1:0]   sub_substream;
  logic         sub_last;
  logic [15:0]  sub_ready;

  logic [3:0]   cfg_valid;
  logic [1:0]   cfg_rate;
  logic [11:0]  cfg_width;
  logic [15:0]  cfg_length;
  logic [47:0]  cfg_column;
  logic [3:0]   cfg_done;
  logic [3:0]   cfg_pending;
  logic [15:0]  cfg_underrun;

  logic [3:0]   req_valid;
  logic [3:0]   req_ready;
  logic [47:0]  req_index;
  logic [11:0]  req_tag;

  logic         cbw_valid;
  logic [11:0]  cbw_index;
  logic         cbw_half;
  logic [63:0]  cbw_data;
  logic         cbw_idle;

  logic [3:0]   ret_valid;
  logic [3:0]   ret_ready;
  logic [511:0] ret_data;
  logic [11:0]  ret_tag;

  logic         assembler_idle;
  logic         parser_err_packet;
  logic         parser_err_stream_reset;

  // reset synchronizers
  vqd_reset_sync u_rst_core_sync (
    .clk        (clk_core),
    .async_rst_n(rst_core_n),
    .rst_n      (core_rst_n_sync)
  );

  vqd_reset_sync u_rst_fab_sync (
    .clk        (clk_fab),
    .async_rst_n(rst_fab_n),
    .rst_n      (fab_rst_n_sync)
  );

  vqd_reset_sync u_rst_core_fab_sync (
    .clk        (clk_fab),
    .async_rst_n(rst_core_n),
    .rst_n      (core_rst_n_fab)
  );

  assign fab_reset = ~fab_rst_n_sync;
  assign fab_core_reset = ~core_rst_n_fab;
  assign core_request = ~core_rst_n_sync;

  // The core logic enters reset only while the write side is held or the read
  // side is flushing, both of which keep bs_tready closed until the core has
  // left reset, so no word is taken while the logic behind it resets.
  always_ff @(posedge clk_core) begin
    core_reset <= core_request & (core_reset | write_held | flush);
    core_reset_delayed <= core_reset;
  end

  // partition resets, matched by one more stage for the top's own units
  always_ff @(posedge clk_core) begin
    lane_rst_n <= {4{~core_reset}};
    codebook_rst_n <= ~core_reset;
    parser_reset <= core_reset_delayed;
    splitter_reset <= core_reset_delayed;
    assembler_reset <= core_reset_delayed;
  end

  // the read side stays flushed from the first reset stage to the last
  assign core_hold = core_reset | core_reset_delayed | parser_reset;

  // the assembler's port and the error flags reset with the top's other units,
  // so that the whole core resets or none of it does
  assign flag_reset = parser_reset;
  assign assembler_port_reset = assembler_reset;

  // bitstream input
  vqd_bitstream_fifo u_bs_fifo (
    .clk_fab       (clk_fab),
    .clk_core      (clk_core),
    .fab_reset     (fab_reset),
    .fab_core_reset(fab_core_reset),
    .core_request  (core_request),
    .core_hold     (core_hold),
    .scan_en       (scan_en),
    .bs_tdata      (bs_tdata),
    .bs_tlast      (bs_tlast),
    .bs_tvalid     (bs_tvalid),
    .bs_tready     (bs_tready),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .word_ready    (word_ready),
    .flush         (flush),
    .write_held    (write_held)
  );

  vqd_parser u_parser (
    .clk_core        (clk_core),
    .reset           (parser_reset),
    .stream_reset    (flush),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_last       (word_last),
    .word_ready      (word_ready),
    .split_valid     (split_valid),
    .split_data      (split_data),
    .split_band      (split_band),
    .split_last      (split_last),
    .split_ready     (split_ready),
    .split_idle      (split_idle),
    .sub_ready       (sub_ready),
    .cfg_valid       (cfg_valid),
    .cfg_rate        (cfg_rate),
    .cfg_width       (cfg_width),
    .cfg_length      (cfg_length),
    .cfg_column      (cfg_column),
    .cfg_done        (cfg_done),
    .cfg_pending     (cfg_pending),
    .idx_valid       (req_valid),
    .cbw_valid       (cbw_valid),
    .cbw_index       (cbw_index),
    .cbw_half        (cbw_half),
    .cbw_data        (cbw_data),
    .cbw_idle        (cbw_idle),
    .assembler_idle  (assembler_idle),
    .err_packet      (parser_err_packet),
    .err_stream_reset(parser_err_stream_reset)
  );

  vqd_splitter u_splitter (
    .clk_core     (clk_core),
    .reset        (splitter_reset),
    .scan_en      (scan_en),
    .in_valid     (split_valid),
    .in_data      (split_data),
    .in_band      (split_band),
    .in_last      (split_last),
    .in_ready     (split_ready),
    .idle         (split_idle),
    .sub_valid    (sub_valid),
    .sub_data     (sub_data),
    .sub_substream(sub_substream),
    .sub_last     (sub_last),
    .sub_ready    (sub_ready)
  );

  // lanes
  vqd_lane u_lane0 (
    .clk_core     (clk_core),
    .rst_core_n   (lane_rst_n[0]),
    .sub_valid    (sub_valid[0]),
    .sub_data     (sub_data),
    .sub_substream(sub_substream),
    .sub_last     (sub_last),
    .sub_ready    (sub_ready[3:0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_rate     (cfg_rate),
    .cfg_width    (cfg_width),
    .cfg_length   (cfg_length),
    .cfg_column   (cfg_column),
    .cfg_done     (cfg_done[0]),
    .cfg_pending  (cfg_pending[0]),
    .cfg_underrun (cfg_underrun[3:0]),
    .idx_valid    (req_valid[0]),
    .idx_index    (req_index[11:0]),
    .idx_tag      (req_tag[2:0]),
    .idx_ready    (req_ready[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[18:9]),
    .scan_out     (scan_out[18:9])
  );

  vqd_lane u_lane1 (
    .clk_core     (clk_core),
    .rst_core_n   (lane_rst_n[1]),
    .sub_valid    (sub_valid[1]),
    .sub_data     (sub_data),
    .sub_substream(sub_substream),
    .sub_last     (sub_last),
    .sub_ready    (sub_ready[7:4]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_rate     (cfg_rate),
    .cfg_width    (cfg_width),
    .cfg_length   (cfg_length),
    .cfg_column   (cfg_column),
    .cfg_done     (cfg_done[1]),
    .cfg_pending  (cfg_pending[1]),
    .cfg_underrun (cfg_underrun[7:4]),
    .idx_valid    (req_valid[1]),
    .idx_index    (req_index[23:12]),
    .idx_tag      (req_tag[5:3]),
    .idx_ready    (req_ready[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[28:19]),
    .scan_out     (scan_out[28:19])
  );

  vqd_lane u_lane2 (
    .clk_core     (clk_core),
    .rst_core_n   (lane_rst_n[2]),
    .sub_valid    (sub_valid[2]),
    .sub_data     (sub_data),
    .sub_substream(sub_substream),
    .sub_last     (sub_last),
    .sub_ready    (sub_ready[11:8]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_rate     (cfg_rate),
    .cfg_width    (cfg_width),
    .cfg_length   (cfg_length),
    .cfg_column   (cfg_column),
    .cfg_done     (cfg_done[2]),
    .cfg_pending  (cfg_pending[2]),
    .cfg_underrun (cfg_underrun[11:8]),
    .idx_valid    (req_valid[2]),
    .idx_index    (req_index[35:24]),
    .idx_tag      (req_tag[8:6]),
    .idx_ready    (req_ready[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[38:29]),
    .scan_out     (scan_out[38:29])
  );

  vqd_lane u_lane3 (
    .clk_core     (clk_core),
    .rst_core_n   (lane_rst_n[3]),
    .sub_valid    (sub_valid[3]),
    .sub_data     (sub_data),
    .sub_substream(sub_substream),
    .sub_last     (sub_last),
    .sub_ready    (sub_ready[15:12]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_rate     (cfg_rate),
    .cfg_width    (cfg_width),
    .cfg_length   (cfg_length),
    .cfg_column   (cfg_column),
    .cfg_done     (cfg_done[3]),
    .cfg_pending  (cfg_pending[3]),
    .cfg_underrun (cfg_underrun[15:12]),
    .idx_valid    (req_valid[3]),
    .idx_index    (req_index[47:36]),
    .idx_tag      (req_tag[11:9]),
    .idx_ready    (req_ready[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[48:39]),
    .scan_out     (scan_out[48:39])
  );

  // codebook
  vqd_codebook u_codebook (
    .clk_core  (clk_core),
    .rst_core_n(codebook_rst_n),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_index (req_index),
    .req_tag   (req_tag),
    .cbw_valid (cbw_valid),
    .cbw_index (cbw_index),
    .cbw_half  (cbw_half),
    .cbw_data  (cbw_data),
    .cbw_idle  (cbw_idle),
    .ret_valid (ret_valid),
    .ret_ready (ret_ready),
    .ret_data  (ret_data),
    .ret_tag   (ret_tag),
    .scan_en   (scan_en),
    .scan_in   (scan_in[58:49]),
    .scan_out  (scan_out[58:49])
  );

  vqd_assembler u_assembler (
    .clk_core  (clk_core),
    .reset     (assembler_port_reset),
    .scan_en   (scan_en),
    .ret_valid (ret_valid),
    .ret_data  (ret_data),
    .ret_tag   (ret_tag),
    .ret_ready (ret_ready),
    .vec_tdata (vec_tdata),
    .vec_tdest (vec_tdest),
    .vec_tlast (vec_tlast),
    .vec_tvalid(vec_tvalid),
    .vec_tready(vec_tready),
    .idle      (assembler_idle)
  );

  // error flags
  always_ff @(posedge clk_core) begin
    if (flag_reset) begin
      err_underrun <= '0;
      err_packet <= 1'b0;
      err_stream_reset <= 1'b0;
    end else begin
      err_underrun <= cfg_underrun;
      err_packet <= parser_err_packet;
      err_stream_reset <= parser_err_stream_reset;
    end
  end

  // the top's own chains are stitched in the layout
  assign scan_out[8:0] = '0;

endmodule
