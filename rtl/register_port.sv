// Register port on reg_clk: holds the request and its command for the clk side and returns the acknowledge
module register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_ack,
  output logic [31:0] reg_read_data,

  output logic        request_level,
  output logic        command_write,
  output logic [7:0]  command_address,
  output logic [7:0]  command_data,
  input  logic        ack_level,
  input  logic [31:0] read_result
);

  // The request flop has no reset, so that a reg_clk reset does not withdraw a request which the clk side may
  // already have performed. That access is then acknowledged after the release if reg_req is still high. A
  // request that rises during the reset is not taken until the release.
  always_ff @(posedge reg_clk) begin
    request_level <= reg_req && (request_level || reg_rst_n);
  end

  // Command, frozen with the request
  always_ff @(posedge reg_clk) begin
    if (!request_level) begin
      command_write <= reg_write;
      command_address <= reg_address;
      command_data <= reg_write_data[7:0];
    end
  end

  // Acknowledge
  logic ack_seen;

  sync_two_flop u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (ack_level),
    .data_out (ack_seen)
  );

  // The read result is stable in the clk domain from before the acknowledge rises until the next request, so it
  // is sampled as the synchronized acknowledge rises. The acknowledge is kept until the request falls, so that a
  // clk reset does not take it back from the requester.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_read_data <= '0;
    end else if (ack_seen && !reg_ack) begin
      reg_ack <= 1'b1;
      reg_read_data <= read_result;
    end else if (!ack_seen && !reg_req) begin
      reg_ack <= 1'b0;
    end
  end

endmodule
