// Two-entry skid buffer, registered ready and registered outputs
module skid_buffer #(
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

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_free;
  logic             take;

  assign in_ready = !skid_valid;
  assign out_free = !out_valid || out_ready;
  assign take = in_valid && in_ready;

  // Occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid || take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (out_free && skid_valid) begin
      out_data <= skid_data;
    end else if (out_free && take) begin
      out_data <= in_data;
    end

    if (!out_free && take) begin
      skid_data <= in_data;
    end
  end

endmodule
