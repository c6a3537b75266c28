module vqd_codebook_request #(
  parameter int DEPTH = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [11:0] in_index,
  input  logic [2:0]  in_tag,
  output logic        in_ready,
  input  logic        granted,
  input  logic        returned,
  output logic        held_valid,
  output logic [11:0] held_index,
  output logic [2:0]  held_tag,
  output logic        idle_next
);

  localparam int CREDIT_BITS = $clog2(DEPTH + 1);

  logic                   accept;
  logic                   held_valid_next;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;
  logic                   credit_left;
  logic                   credits_full;
  logic                   one_reserved;

  assign accept = in_valid && in_ready;

  // request register
  assign held_valid_next = accept || (held_valid && !granted);

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= held_valid_next;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held_index <= in_index;
      held_tag <= in_tag;
    end
  end

  // return queue credits
  // an entry is reserved when the request is taken and freed when its vector
  // leaves the queue. the flags below come from the credit register alone, so
  // in_valid and returned reach the ready and idle registers through a few gates
  always_comb begin
    credits_next = credits;
    if (accept && !returned)
      credits_next = credits - 1'b1;
    else if (returned && !accept)
      credits_next = credits + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= CREDIT_BITS'(DEPTH);
    else
      credits <= credits_next;
  end

  assign credit_left = credits != '0;
  assign credits_full = credits == CREDIT_BITS'(DEPTH);
  assign one_reserved = credits == CREDIT_BITS'(DEPTH - 1);

  // ready for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= !accept && !(held_valid && !granted) && (credit_left || returned);
  end

  assign idle_next = !accept && (credits_full || (one_reserved && returned));

endmodule
