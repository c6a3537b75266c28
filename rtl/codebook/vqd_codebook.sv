module vqd_codebook #(
  parameter int RETURN_QUEUE_DEPTH = 9
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [3:0]   req_valid,
  output logic [3:0]   req_ready,
  input  logic [47:0]  req_index,
  input  logic [11:0]  req_tag,
  input  logic         cbw_valid,
  input  logic [11:0]  cbw_index,
  input  logic         cbw_half,
  input  logic [63:0]  cbw_data,
  output logic         cbw_idle,
  output logic [3:0]   ret_valid,
  input  logic [3:0]   ret_ready,
  output logic [511:0] ret_data,
  output logic [11:0]  ret_tag,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  logic [3:0]        held_valid;
  logic [3:0][11:0]  held_index;
  logic [3:0][2:0]   held_tag;
  logic [3:0][1:0]   held_bank;
  logic [3:0][9:0]   held_address;
  logic [3:0]        lane_granted;
  logic [3:0]        lane_returned;
  logic [3:0]        lane_idle_next;
  logic [3:0][3:0]   bank_select;
  logic [3:0][3:0]   bank_grant;
  logic [3:0]        bank_write;
  logic [3:0][3:0]   bank_read_lane;
  logic [3:0][2:0]   bank_read_tag;
  logic [3:0][127:0] bank_read_data;
  logic [3:0]        return_push;
  logic [3:0][130:0] return_data;
  logic [63:0]       low_half;
  logic [63:0]       high_half;
  logic [9:0]        write_address;
  logic [127:0]      write_data;
  logic              reset_n;

  assign scan_out = '0;

  // local reset register
  // the port reaches one flip-flop, which then fans out to the partition
  always_ff @(posedge clk_core) begin
    reset_n <= rst_core_n;
  end

  // request registers and credits
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    vqd_codebook_request #(
      .DEPTH(RETURN_QUEUE_DEPTH)
    ) u_request (
      .clk       (clk_core),
      .rst_n     (reset_n),
      .in_valid  (req_valid[lane]),
      .in_index  (req_index[12*lane +: 12]),
      .in_tag    (req_tag[3*lane +: 3]),
      .in_ready  (req_ready[lane]),
      .granted   (lane_granted[lane]),
      .returned  (lane_returned[lane]),
      .held_valid(held_valid[lane]),
      .held_index(held_index[lane]),
      .held_tag  (held_tag[lane]),
      .idle_next (lane_idle_next[lane])
    );

    assign held_bank[lane] = held_index[lane][1:0];
    assign held_address[lane] = held_index[lane][11:2];
  end

  // codebook write
  // the second beat is registered at the port and writes its bank in the next
  // cycle, because the port budget does not cover a path to all sixteen rams
  always_ff @(posedge clk_core) begin
    if (cbw_valid && !cbw_half)
      low_half <= cbw_data;
  end

  always_ff @(posedge clk_core) begin
    if (cbw_valid && cbw_half) begin
      high_half <= cbw_data;
      write_address <= cbw_index[11:2];
    end
  end

  always_ff @(posedge clk_core) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!reset_n)
        bank_write[bank] <= 1'b0;
      else
        bank_write[bank] <= cbw_valid && cbw_half && cbw_index[1:0] == 2'(bank);
    end
  end

  assign write_data = {high_half, low_half};

  vqd_bank_arbiter u_arbiter (
    .request_valid(held_valid),
    .request_bank (held_bank),
    .bank_blocked (bank_write),
    .bank_select  (bank_select),
    .bank_grant   (bank_grant),
    .lane_granted (lane_granted)
  );

  // banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    vqd_codebook_bank u_bank (
      .clk          (clk_core),
      .rst_n        (reset_n),
      .select       (bank_select[bank]),
      .grant        (bank_grant[bank]),
      .lane_address (held_address),
      .lane_tag     (held_tag),
      .write        (bank_write[bank]),
      .write_address(write_address),
      .write_data   (write_data),
      .read_lane    (bank_read_lane[bank]),
      .read_tag     (bank_read_tag[bank]),
      .read_data    (bank_read_data[bank])
    );
  end

  // return crossbar
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      return_push[lane] = 1'b0;
      return_data[lane] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_read_lane[bank][lane]) begin
          return_push[lane] = 1'b1;
          return_data[lane] = return_data[lane] | {bank_read_tag[bank], bank_read_data[bank]};
        end
      end
    end
  end

  // return queues
  for (genvar lane = 0; lane < 4; lane++) begin : g_return
    vqd_return_queue #(
      .DEPTH(RETURN_QUEUE_DEPTH),
      .WIDTH(131)
    ) u_queue (
      .clk      (clk_core),
      .rst_n    (reset_n),
      .push     (return_push[lane]),
      .push_data(return_data[lane]),
      .out_valid(ret_valid[lane]),
      .out_data ({ret_tag[3*lane +: 3], ret_data[128*lane +: 128]}),
      .out_ready(ret_ready[lane]),
      .pop      (lane_returned[lane])
    );
  end

  // idle flag
  always_ff @(posedge clk_core) begin
    if (!reset_n)
      cbw_idle <= 1'b1;
    else
      cbw_idle <= lane_idle_next == 4'b1111;
  end

endmodule
