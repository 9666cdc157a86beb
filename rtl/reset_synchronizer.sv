// Reset synchronizer, asynchronous assert and synchronous release
module reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] release_stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stages <= 2'b00;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  // In test mode the pin drives the reset directly, so scan shift through the stages never fires it.
  assign rst_sync_n = test_mode ? rst_n : release_stages[1];

endmodule
