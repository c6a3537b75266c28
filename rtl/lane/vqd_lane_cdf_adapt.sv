module vqd_lane_cdf_adapt (
  input  logic [14:0] frequency,
  input  logic        below,
  input  logic [2:0]  rate,
  output logic [14:0] adapted
);

  logic [10:0] part;
  logic        remainder;
  logic [11:0] step;
  logic [14:0] lowered;
  logic [14:0] raised;

  // rate is one-hot for shifts 4, 5 and 6
  assign part = ({11{rate[0]}} & 11'(frequency >> 4)) | ({11{rate[1]}} & 11'(frequency >> 5)) | ({11{rate[2]}} & 11'(frequency >> 6));
  assign remainder = (rate[0] & (|frequency[3:0])) | (rate[1] & (|frequency[4:0])) | (rate[2] & (|frequency[5:0]));

  // (32768 - c) >> r equals 2^(15-r) - (c >> r) - 1 when c has low bits set
  assign step = ({12{rate[0]}} & 12'd2048) | ({12{rate[1]}} & 12'd1024) | ({12{rate[2]}} & 12'd512);
  assign lowered = frequency - 15'(part);
  assign raised = frequency - 15'(part) + 15'(step) - 15'(remainder);
  assign adapted = below ? lowered : raised;

endmodule
