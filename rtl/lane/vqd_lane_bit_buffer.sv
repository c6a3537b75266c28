module vqd_lane_bit_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         start,
  input  logic         advance,
  input  logic         word_valid,
  input  logic [63:0]  word_data,
  input  logic         word_last,
  input  logic         commit,
  input  logic [4:0]   shift,
  input  logic [15:0]  range_in,
  input  logic         band_end,
  output logic         ready,
  output logic         bits_ok,
  output logic         can_store,
  output logic [191:0] words,
  output logic [1:0]   read_word,
  output logic [5:0]   read_bit,
  output logic [4:0]   available,
  output logic         underrun
);

  logic [1:0]       write_word;
  logic [1:0]       used;
  logic             open;
  logic             last_arrived;
  logic             dropping;
  logic             accepting;
  logic             accept;
  logic             store;
  logic [6:0]       read_total;
  logic             crossing;
  logic             release_word;
  logic [8:0]       bits_now;
  logic [8:0]       bits_after;
  logic [8:0]       margin;
  logic [15:0]      margin_mask;
  logic             shift_fits;
  logic [1:0]       used_idle;
  logic [1:0]       used_word;
  logic             open_idle;
  logic             open_word;
  logic             dropping_idle;
  logic             dropping_word;
  logic             last_idle;
  logic             last_word;
  logic             ready_idle;
  logic             ready_word;
  logic             releasing;
  logic             releasing_next;
  logic [2:0]       slot_gated_clock;

  assign accept = word_valid & accepting;
  assign store = accept & ~dropping;

  // word slots
  for (genvar j = 0; j < 3; j++) begin : g_slot
    vqd_clock_gate u_slot_gate (
      .clk      (clk),
      .enable   (store & (write_word == 2'(j))),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(slot_gated_clock[j])
    );

    logic [63:0] word;

    always_ff @(posedge slot_gated_clock[j]) begin
      word <= word_data;
    end

    assign words[64*j +: 64] = word;
  end

  always_ff @(posedge clk) begin
    if (start)
      write_word <= 2'd0;
    else if (store)
      write_word <= (write_word == 2'd2) ? 2'd0 : write_word + 2'd1;
  end

  // read position
  assign read_total = {1'b0, read_bit} + {2'b0, shift};
  assign crossing = read_total[6];
  assign release_word = commit & crossing & (used != 2'd0);

  always_ff @(posedge clk) begin
    if (start) begin
      read_word <= 2'd0;
      read_bit <= 6'd0;
    end else if (commit) begin
      read_bit <= read_total[5:0];
      if (crossing)
        read_word <= (read_word == 2'd2) ? 2'd0 : read_word + 2'd1;
    end
  end

  // bits not yet taken
  assign bits_now = {1'b0, used, 6'd0} - {3'b0, read_bit};
  assign bits_after = bits_now - (commit ? {4'b0, shift} : 9'd0);
  assign available = bits_now[8] ? 5'd0 : ((bits_now > 9'd16) ? 5'd16 : bits_now[4:0]);

  // occupancy and flags, with a copy of ready that drives only the port
  // the arriving word selects between two prepared next states, so that sub_valid passes few gates
  assign used_idle = start ? 2'd0 : used - {1'b0, release_word};
  assign used_word = used_idle + {1'b0, ~dropping};
  assign open_idle = start | (open & ~band_end);
  assign open_word = open_idle & (dropping | ~word_last);
  assign dropping_idle = dropping | (band_end & ~last_arrived);
  assign dropping_word = dropping_idle & ~word_last;
  assign last_idle = ~start & last_arrived;
  assign last_word = last_idle | (~dropping & word_last);

  // a released slot stays closed to writes until S1 has read it, which may take several held cycles
  assign releasing_next = ~start & (release_word | (releasing & ~advance));
  assign ready_idle = dropping_idle | (open_idle & ({1'b0, used_idle} + {2'b0, releasing_next} < 3'd3));
  assign ready_word = dropping_word | (open_word & ({1'b0, used_word} + {2'b0, releasing_next} < 3'd3));

  always_ff @(posedge clk) begin
    if (reset) begin
      used <= 2'd0;
      open <= 1'b0;
      dropping <= 1'b0;
      last_arrived <= 1'b0;
      ready <= 1'b0;
      accepting <= 1'b0;
      underrun <= 1'b0;
      releasing <= 1'b0;
    end else begin
      used <= accept ? used_word : used_idle;
      open <= accept ? open_word : open_idle;
      dropping <= accept ? dropping_word : dropping_idle;
      last_arrived <= accept ? last_word : last_idle;
      ready <= accept ? ready_word : ready_idle;
      accepting <= accept ? ready_word : ready_idle;
      underrun <= ~start & (underrun | (commit & bits_after[8]));
      releasing <= releasing_next;
    end
  end

  // hold test
  assign margin = bits_now - 9'd13;

  // the shift fits in a margin m when the range has a one in its top m + 1 bits, so the test need not wait for the count
  always_comb begin
    for (int i = 0; i < 16; i++)
      margin_mask[15 - i] = (4'(i) <= margin[3:0]);
  end

  assign shift_fits = ~margin[8] & ((margin[7:4] != 4'd0) | (|(range_in & margin_mask)));
  assign bits_ok = last_arrived | (commit ? shift_fits : ~margin[8]);
  assign can_store = accepting & ~dropping;

endmodule
