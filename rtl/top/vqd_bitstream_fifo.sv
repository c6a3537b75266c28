module vqd_bitstream_fifo (
  input  logic        clk_fab,
  input  logic        clk_core,
  input  logic        fab_reset,
  input  logic        fab_core_reset,
  input  logic        core_request,
  input  logic        core_hold,
  input  logic        scan_en,
  input  logic [63:0] bs_tdata,
  input  logic        bs_tlast,
  input  logic        bs_tvalid,
  output logic        bs_tready,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_last,
  input  logic        word_ready,
  output logic        flush,
  output logic        write_held
);

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    gray_to_binary[3] = gray[3];
    gray_to_binary[2] = ^gray[3:2];
    gray_to_binary[1] = ^gray[3:1];
    gray_to_binary[0] = ^gray[3:0];
  endfunction

  logic        in_valid;
  logic [64:0] in_word;
  logic        request;
  logic        both_resets;
  logic        held;
  logic        held_next;
  logic        waiting;
  logic        waiting_next;
  logic        again;
  logic        zeroed;
  logic        open;
  logic        ready;
  logic        write;
  logic [3:0]  write_bin;
  logic [3:0]  write_bin_next;
  logic [3:0]  write_gray;
  logic [3:0]  written;
  logic [3:0]  read_gray_fab;
  logic [3:0]  read_bin_fab;
  logic [3:0]  used;
  logic        flush_fab;
  logic [7:0]  entry_write;
  logic [7:0]  entry_clk;
  logic [64:0] entry [8];

  logic [3:0]  write_gray_core;
  logic [3:0]  read_bin;
  logic [3:0]  read_bin_next;
  logic [3:0]  read_gray;
  logic        flush_now;
  logic        flush_delayed;
  logic        following;
  logic        take;
  logic        load;
  logic        word_clk;

  // pointer and flag crossings
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync
    vqd_sync u_read_sync (
      .clk(clk_fab),
      .d  (read_gray[bit_index]),
      .q  (read_gray_fab[bit_index])
    );

    vqd_sync u_write_sync (
      .clk(clk_core),
      .d  (write_gray[bit_index]),
      .q  (write_gray_core[bit_index])
    );
  end

  vqd_sync u_flush_sync (
    .clk(clk_fab),
    .d  (flush),
    .q  (flush_fab)
  );

  vqd_sync u_held_sync (
    .clk(clk_core),
    .d  (held),
    .q  (write_held)
  );

  // write side
  assign bs_tready = ready & open;
  assign write = in_valid & ~held;
  assign write_bin_next = write_bin + 4'd1;
  assign written = write ? write_bin_next : write_bin;
  assign read_bin_fab = gray_to_binary(read_gray_fab);
  assign used = written - read_bin_fab;

  always_ff @(posedge clk_fab) begin
    in_valid <= bs_tvalid & bs_tready;
    in_word <= {bs_tlast, bs_tdata};
  end

  // Hold handshake with the read side, in four phases: held rises, the flush is
  // seen, held falls once the reset has ended, and the end of the flush is seen.
  // A new request waits for the last phase, so that every fall of held reaches
  // the read side. Both resets together raise held at once, which settles an
  // unknown start state; their minimum length covers a flush still ending.
  assign request = fab_reset | fab_core_reset;
  assign both_resets = fab_reset & fab_core_reset;
  assign held_next = both_resets | (held ? ~(zeroed & ~request) : (request | again) & ~(waiting & flush_fab));
  assign waiting_next = ~both_resets & (held ? zeroed & ~request : waiting & flush_fab);

  // The write pointer returns to zero only while the read side flushes in answer
  // to this hold. When the port opens, both pointers are zero and a read pointer
  // still settling through its synchronizer can only make the FIFO look fuller.
  always_ff @(posedge clk_fab) begin
    held <= held_next;
    waiting <= waiting_next;
    again <= ~held & waiting & flush_fab & (again | request);
    zeroed <= held & (zeroed | flush_fab);
    open <= ~request & ~held_next & ~waiting_next & ~flush_fab;
    ready <= ({1'b0, used} + {4'd0, bs_tready}) < 5'd8;
  end

  always_ff @(posedge clk_fab) begin
    if (held & flush_fab) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // entries stay closed during reset, since the read side may still be reading them
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic [64:0] stored;

    assign entry_write[index] = write & (write_bin[2:0] == index);

    vqd_clock_gate u_gate (
      .clk      (clk_fab),
      .enable   (entry_write[index]),
      .reset    (1'b0),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      stored <= in_word;
    end

    assign entry[index] = stored;
  end

  // read side
  // a flush in progress is kept while a core reset is requested, so that the
  // core may enter reset on it
  assign flush_now = write_held | core_hold | flush & core_request;
  assign following = flush_now | flush_delayed | flush;
  assign take = ~word_valid | word_ready;
  assign load = ~following & take & (read_gray != write_gray_core);
  assign read_bin_next = read_bin + 4'd1;

  vqd_clock_gate u_word_gate (
    .clk      (clk_core),
    .enable   (load),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    {word_last, word_data} <= entry[read_bin[2:0]];
  end

  // The read side flushes by following the write pointer, for two cycles beyond
  // the hold, because a metastable stage can make the zeroed pointer arrive a
  // cycle after the release of the hold. The flush reported to the write side
  // ends with the last copy.
  always_ff @(posedge clk_core) begin
    flush_delayed <= flush_now;
    flush <= flush_now | flush_delayed;
    if (following) begin
      read_gray <= write_gray_core;
      read_bin <= gray_to_binary(write_gray_core);
      word_valid <= 1'b0;
    end else if (load) begin
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
      read_bin <= read_bin_next;
      word_valid <= 1'b1;
    end else if (take) begin
      word_valid <= 1'b0;
    end
  end

endmodule
