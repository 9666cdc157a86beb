// One-entry register stage behind a lane output, taking a beat every other cycle at most.
// The data register loads in every cycle in which the stage is empty, whatever the lane presents, and the ready is
// a register of its own. The lane's valid therefore reaches only the two flags, which keeps the top's side of the
// lane's output budget to a gate or two.
module port_register #(
  parameter int WIDTH = 8
)(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // Flags
  // The ready is the inverse of the next valid, and low only in reset besides.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (out_valid) begin
      out_valid <= !out_ready;
      in_ready <= out_ready;
    end else begin
      out_valid <= in_valid;
      in_ready <= !in_valid;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (!out_valid) begin
      out_data <= in_data;
    end
  end

endmodule
