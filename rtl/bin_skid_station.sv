// Extra register stage for an east lane's bin stream where it crosses the hub
module bin_skid_station
  import decoder_pkg::*;
#(
  parameter int BINS_PER_CYCLE = decoder_pkg::BINS_PER_CYCLE
)(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         in_valid,
  output logic                         in_ready,
  input  logic [16*BINS_PER_CYCLE-1:0] in_magnitude,
  input  logic                         in_first,
  input  logic [3:0]                   in_sf,
  input  logic                         in_header,
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [16*BINS_PER_CYCLE-1:0] out_magnitude,
  output logic                         out_first,
  output logic [3:0]                   out_sf,
  output logic                         out_header
);

  localparam int WIDTH = 16 * BINS_PER_CYCLE + 6;

  skid_buffer #(
    .WIDTH (WIDTH)
  ) u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_ready_next (),
    .in_data       ({in_magnitude, in_first, in_sf, in_header}),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      ({out_magnitude, out_first, out_sf, out_header})
  );

endmodule
