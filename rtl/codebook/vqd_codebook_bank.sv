module vqd_codebook_bank (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      select,
  input  logic [3:0]      grant,
  input  logic [3:0][9:0] lane_address,
  input  logic [3:0][2:0] lane_tag,
  input  logic            write,
  input  logic [9:0]      write_address,
  input  logic [127:0]    write_data,
  output logic [3:0]      read_lane,
  output logic [2:0]      read_tag,
  output logic [127:0]    read_data
);

  logic [9:0]        address;
  logic [2:0]        tag;
  logic [3:0]        issue_lane;
  logic [2:0]        issue_tag;
  logic [1:0]        issue_ram;
  logic [3:0][127:0] ram_data;

  // request crossbar
  always_comb begin
    address = '0;
    tag = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (select[lane]) begin
        address = address | lane_address[lane];
        tag = tag | lane_tag[lane];
      end
    end
  end

  // four rams, one enabled per read or write
  for (genvar ram = 0; ram < 4; ram++) begin : g_ram
    logic       read_here;
    logic       write_here;
    logic       enable;
    logic [7:0] row;

    assign read_here = select != '0 && address[9:8] == 2'(ram);
    assign write_here = write_address[9:8] == 2'(ram);
    assign enable = write ? write_here : read_here;
    assign row = write ? write_address[7:0] : address[7:0];

    vqd_codebook_ram u_ram (
      .clk       (clk),
      .enable    (enable),
      .write     (write),
      .address   (row),
      .write_data(write_data),
      .read_data (ram_data[ram])
    );
  end

  // read issue stage
  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_lane <= '0;
    else
      issue_lane <= grant;
  end

  always_ff @(posedge clk) begin
    issue_tag <= tag;
    issue_ram <= address[9:8];
  end

  // bank data register after the read mux
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_lane <= '0;
    else
      read_lane <= issue_lane;
  end

  always_ff @(posedge clk) begin
    read_tag <= issue_tag;
    read_data <= ram_data[issue_ram];
  end

endmodule
