module vqd_lane_index_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        push,
  input  logic [11:0] push_index,
  input  logic [2:0]  push_tag,
  input  logic        idx_ready,
  output logic        idx_valid,
  output logic [11:0] idx_index,
  output logic [2:0]  idx_tag,
  output logic        pop,
  output logic        full_kept,
  output logic        empty
);

  logic [14:0] entry [3];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  stored;
  logic        head_valid;
  logic [14:0] entry_at_read;
  logic [14:0] push_entry;
  logic [14:0] head_after_pop;
  logic [14:0] head_next;
  logic        valid_after_pop;
  logic        valid_kept;
  logic        store_after_pop;
  logic        store_kept;
  logic [1:0]  stored_after_pop;
  logic [1:0]  stored_kept;
  logic [1:0]  write_after;
  logic [1:0]  read_after;
  logic [1:0]  write_after_pop;
  logic [1:0]  write_kept;
  logic [1:0]  read_after_pop;

  // port register and three entries
  assign pop = head_valid & idx_ready;
  assign push_entry = {push_tag, push_index};

  // a push enters the port register when it would be the only index left
  assign entry_at_read = (read_pointer == 2'd0) ? entry[0] : ((read_pointer == 2'd1) ? entry[1] : entry[2]);
  assign head_after_pop = (stored != 2'd0) ? entry_at_read : push_entry;
  assign valid_after_pop = (stored != 2'd0) | push;
  assign store_after_pop = push & (stored != 2'd0);
  assign stored_after_pop = stored - {1'b0, stored != 2'd0} + {1'b0, store_after_pop};
  assign valid_kept = head_valid | push;
  assign store_kept = push & head_valid;
  assign stored_kept = stored + {1'b0, store_kept};

  // idx_valid drives only the port, head_valid the queue
  always_ff @(posedge clk) begin
    if (reset) begin
      idx_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      idx_valid <= pop ? valid_after_pop : valid_kept;
      head_valid <= pop ? valid_after_pop : valid_kept;
    end
  end

  // idx_ready only enables the load, the value does not depend on it
  assign head_next = head_valid ? head_after_pop : push_entry;

  always_ff @(posedge clk) begin
    if (~head_valid | idx_ready)
      {idx_tag, idx_index} <= head_next;
  end

  assign write_after = (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
  assign read_after = (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
  assign write_after_pop = store_after_pop ? write_after : write_pointer;
  assign write_kept = store_kept ? write_after : write_pointer;
  assign read_after_pop = (stored != 2'd0) ? read_after : read_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      stored <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      stored <= pop ? stored_after_pop : stored_kept;
      write_pointer <= pop ? write_after_pop : write_kept;
      read_pointer <= pop ? read_after_pop : read_pointer;
    end
  end

  // entries are written on every push, and count only when stored
  for (genvar i = 0; i < 3; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push & (write_pointer == 2'(i)))
        entry[i] <= push_entry;
    end
  end

  // full after this edge unless the port register is taken, since the hold keeps a push away from a full queue
  assign full_kept = head_valid & ((stored == 2'd3) | ((stored == 2'd2) & push));
  assign empty = ~head_valid;

endmodule
