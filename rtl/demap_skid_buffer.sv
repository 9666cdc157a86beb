// Two-entry input buffer with a registered ready
module demap_skid_buffer #(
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

  logic [WIDTH-1:0] spare_data;
  logic             spare_valid;
  logic             push;
  logic             output_free;

  assign push = in_valid && in_ready;
  assign output_free = !out_valid || out_ready;

  // Output entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (output_free) begin
      out_valid <= spare_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // Spare entry, filled when the output entry is held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      spare_valid <= output_free ? 1'b0 : spare_valid || push;
      in_ready <= output_free || !(spare_valid || push);
    end
  end

  always_ff @(posedge clk) begin
    if (push && !output_free) begin
      spare_data <= in_data;
    end
  end

endmodule
