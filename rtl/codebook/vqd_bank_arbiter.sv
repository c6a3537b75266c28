module vqd_bank_arbiter (
  input  logic [3:0]      request_valid,
  input  logic [3:0][1:0] request_bank,
  input  logic [3:0]      bank_blocked,
  output logic [3:0][3:0] bank_select,
  output logic [3:0][3:0] bank_grant,
  output logic [3:0]      lane_granted
);

  logic [3:0][3:0] bank_request;
  logic [3:0][3:0] precedes;

  // pairwise lane order, shared by the four banks
  // precedes[a][b] is high when lane a wins a bank against lane b. the order is
  // fixed, lower lane first, and an order by age would replace only this table
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        precedes[lane][other] = lane < other;
      end
    end
  end

  // requests by bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        bank_request[bank][lane] = request_valid[lane] && request_bank[lane] == 2'(bank);
      end
    end
  end

  // winner of each bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        bank_select[bank][lane] = bank_request[bank][lane];
        for (int other = 0; other < 4; other++) begin
          if (bank_request[bank][other] && precedes[other][lane])
            bank_select[bank][lane] = 1'b0;
        end
      end
    end
  end

  // grants
  // the winner steers the bank's address even in a write cycle and only its
  // grant is withheld, which keeps the write flag off the address path
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_grant[bank] = bank_blocked[bank] ? 4'b0000 : bank_select[bank];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_granted[lane] = bank_grant[0][lane] || bank_grant[1][lane] || bank_grant[2][lane] || bank_grant[3][lane];
    end
  end

endmodule
