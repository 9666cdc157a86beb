// Running maximum of one bit polarity over a symbol
module demap_running_maximum #(
  parameter int WIDTH = 16
)(
  input  logic             clk,
  input  logic             update,
  input  logic             restart,
  input  logic             select,
  input  logic [WIDTH-1:0] candidate,
  output logic [WIDTH-1:0] maximum
);

  logic empty;
  logic take;

  // The first candidate of a symbol is taken unchecked, so the maximum is never cleared to zero
  assign take = select && (restart || empty || candidate > maximum);

  always_ff @(posedge clk) begin
    if (update) begin
      empty <= !select && (restart || empty);
    end
  end

  always_ff @(posedge clk) begin
    if (update && take) begin
      maximum <= candidate;
    end
  end

endmodule
