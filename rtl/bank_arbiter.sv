// Arbiter and pipeline of one bank.
// Each cycle it grants one of the eight requesters (the four lanes' reads and writes) round robin and loads the
// bank request register, which drives the SRAM's control and address pins. A read's lane follows the access
// through the SRAM cycle, and its word is caught in the bank output register with the lane as a one-hot tag.
module bank_arbiter (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      read_request,
  input  logic [3:0][7:0] read_row,
  input  logic [3:0]      write_request,
  input  logic [3:0][7:0] write_row,
  output logic [3:0]      read_taken,
  output logic [3:0]      write_taken,

  output logic            bank_enable,
  output logic            bank_write,
  output logic [7:0]      bank_address,
  input  logic [63:0]     bank_read_data,

  output logic [3:0]      return_lanes,
  output logic [63:0]     return_data
);

  // Round robin after the last grant
  logic [7:0] request;
  logic [7:0] above_last;
  logic [7:0] masked;
  logic [7:0] candidates;
  logic [7:0] grant;

  assign request = {write_request, read_request};
  assign masked = request & above_last;
  assign candidates = (masked != '0) ? masked : request;
  assign grant = candidates & (~candidates + 8'd1);
  assign read_taken = grant[3:0];
  assign write_taken = grant[7:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (request != '0) begin
      above_last <= ~(grant | (grant - 8'd1));
    end
  end

  // Bank request register
  logic [3:0] access_lanes;
  logic [7:0] row;

  always_comb begin
    row = '0;
    for (int l = 0; l < 4; l++) begin
      if (grant[l]) begin
        row |= read_row[l];
      end
      if (grant[l + 4]) begin
        row |= write_row[l];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 1'b0;
      access_lanes <= '0;
    end else begin
      bank_enable <= request != '0;
      access_lanes <= grant[3:0];
    end
  end

  // Address and write flag follow the grant every cycle, as the SRAM ignores them while it is not enabled.
  always_ff @(posedge clk) begin
    bank_write <= grant[7:4] != '0;
    bank_address <= row;
  end

  // SRAM cycle and output register
  logic [3:0] latched_lanes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latched_lanes <= '0;
      return_lanes <= '0;
    end else begin
      latched_lanes <= access_lanes;
      return_lanes <= latched_lanes;
    end
  end

  // The SRAM output holds between reads, so the register is loaded every cycle without an enable.
  always_ff @(posedge clk) begin
    return_data <= bank_read_data;
  end

endmodule
