// Offers one lane's write at a time to the bank arbiters and drives the word to the SRAMs.
// Words arrive at most once per symbol, so a single shared data register serves all eight banks, in place of a
// data register and a four-way choice at each bank. The offer is registered and moves round robin after each
// write that is taken, which keeps the choice out of the arbiters' cycle.
module write_select (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       write_valid,
  input  logic [3:0][63:0] write_data,
  input  logic [3:0]       write_taken,
  output logic [3:0]       write_offer,
  output logic [63:0]      bank_write_data
);

  // Next offer, round robin after the last write taken
  // A lane whose write was taken stays offered for one more cycle, and the arbiters ignore it because its write
  // register is then empty. This keeps the grants out of the offer's path.
  logic [1:0] first_choice;
  logic [3:0] choice;
  logic       found;

  always_comb begin
    choice = '0;
    found = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (!found && write_valid[first_choice + 2'(i)]) begin
        choice[first_choice + 2'(i)] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_choice <= '0;
      write_offer <= '0;
    end else begin
      write_offer <= choice;
      for (int l = 0; l < 4; l++) begin
        if (write_taken[l]) begin
          first_choice <= 2'(l + 1);
        end
      end
    end
  end

  // Shared bank write data
  logic [63:0] offered_data;

  always_comb begin
    offered_data = '0;
    for (int l = 0; l < 4; l++) begin
      if (write_offer[l]) begin
        offered_data |= write_data[l];
      end
    end
  end

  // Only the cycle after a take matters to the SRAM, so the register follows the offer without an enable.
  always_ff @(posedge clk) begin
    bank_write_data <= offered_data;
  end

endmodule
