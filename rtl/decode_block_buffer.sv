// Block buffer: one column word per row, each row behind its own clock gate
module decode_block_buffer (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             write_enable,
  input  logic [2:0]       write_column,
  input  logic [63:0]      write_data,
  output logic [7:0][63:0] column_word
);

  for (genvar c = 0; c < 8; c++) begin : g_row
    logic        row_enable;
    logic        row_clk;
    logic [63:0] row_word;

    assign row_enable = write_enable && write_column == 3'(c);

    clock_gate u_gate (
      .clk,
      .enable(row_enable),
      .test_mode,
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_word <= write_data;
    end

    assign column_word[c] = row_word;
  end

endmodule
