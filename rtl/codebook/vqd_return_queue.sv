module vqd_return_queue #(
  parameter int DEPTH = 9,
  parameter int WIDTH = 131
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             pop
);

  // the output register is the head entry, so DEPTH - 1 entries stand behind it
  localparam int STORE = DEPTH - 1;

  logic [STORE-1:0][WIDTH-1:0] store;
  logic [STORE-1:0]            occupied;
  logic [STORE-1:0]            write_slot;
  logic [STORE-1:0]            read_slot;
  logic [WIDTH-1:0]            store_head;
  logic                        store_empty;
  logic                        load_out;
  logic                        advance;

  assign pop = out_valid && out_ready;
  assign store_empty = occupied == '0;
  assign load_out = !out_valid || pop;
  assign advance = load_out && (push || !store_empty);

  // store
  // every vector takes the write slot, and one that passes straight to the
  // output register leaves it in the same cycle, which keeps out_ready off the
  // write side
  for (genvar entry = 0; entry < STORE; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && write_slot[entry])
        store[entry] <= push_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        occupied[entry] <= 1'b0;
      else if (advance && read_slot[entry])
        occupied[entry] <= 1'b0;
      else if (push && write_slot[entry])
        occupied[entry] <= 1'b1;
    end
  end

  // one-hot pointers
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_slot <= STORE'(1);
    else if (push)
      write_slot <= {write_slot[STORE-2:0], write_slot[STORE-1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_slot <= STORE'(1);
    else if (advance)
      read_slot <= {read_slot[STORE-2:0], read_slot[STORE-1]};
  end

  always_comb begin
    store_head = '0;
    for (int entry = 0; entry < STORE; entry++) begin
      if (read_slot[entry])
        store_head = store_head | store[entry];
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= advance || (out_valid && !pop);
  end

  always_ff @(posedge clk) begin
    if (load_out)
      out_data <= store_empty ? push_data : store_head;
  end

endmodule
