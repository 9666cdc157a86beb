// One-entry register stage for a low-rate stream; it takes a beat every other cycle at most
module stream_register #(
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

  assign in_ready = !out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_valid) begin
      out_valid <= !out_ready;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Data is reset too, so that flags riding in it (out_last, out_crc_ok) are never unknown after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (in_valid && in_ready) begin
      out_data <= in_data;
    end
  end

endmodule
