// Return register of one lane, picking its word from the eight bank output registers
module read_return #(
  parameter int LANE = 0
)(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0][3:0] return_lanes,
  input  logic [7:0][63:0] return_data,
  output logic            rd_data_valid,
  output logic [63:0]     rd_data
);

  logic [7:0]  select;
  logic [63:0] word;

  // At most one bank returns to a lane in a cycle, because the lane issues one read a cycle at a fixed latency.
  always_comb begin
    word = '0;
    for (int b = 0; b < 8; b++) begin
      select[b] = return_lanes[b][LANE];
      if (select[b]) begin
        word |= return_data[b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data_valid <= 1'b0;
    end else begin
      rd_data_valid <= select != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (select != '0) begin
      rd_data <= word;
    end
  end

endmodule
