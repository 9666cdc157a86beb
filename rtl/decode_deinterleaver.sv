// Deinterleaver: issues the block's codewords, one LLR vector a cycle.
// Bit i of codeword k sits in LLR slot (k - i) mod rows of column i, so each column keeps its own
// slot counter, which starts at (-i) mod rows and steps by one (mod rows) per codeword. Columns at
// or beyond cols read as zero, which leaves them out of every score. Codeword 0 is issued in the
// cycle of start, while the block's last word is still in the read-data register, so its last
// column is taken from there.
module decode_deinterleaver (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [3:0]            rows,
  input  logic [3:0]            cols,
  input  logic [7:0][63:0]      column_word,
  input  logic [63:0]           last_word,
  output logic                  llr_valid,
  output logic [3:0]            llr_index,
  output logic                  llr_last,
  output logic [7:0][4:0]       llr
);

  logic                  issue;
  logic                  issuing;
  logic [3:0]            issue_index;
  logic                  issue_last;
  logic [3:0]            slot [8];
  logic [7:0][15:0][4:0] column_slots;
  logic [15:0][4:0]      last_slots;
  logic [3:0]            last_slot;
  logic [4:0]            last_llr;

  function automatic logic [3:0] first_slot(input int column, input logic [3:0] row_count);
    if (column == 0 || 4'(column) == row_count) begin
      return 4'd0;
    end else if (4'(column) < row_count) begin
      return row_count - 4'(column);
    end else begin
      return 4'(2 * row_count) - 4'(column);
    end
  endfunction

  assign issuing = start || issue;
  assign issue_last = issue_index == rows - 4'd1;

  // Codeword counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue <= 1'b0;
      issue_index <= 4'd0;
    end else if (issuing) begin
      if (issue_last) begin
        issue <= 1'b0;
        issue_index <= 4'd0;
      end else begin
        issue <= 1'b1;
        issue_index <= issue_index + 4'd1;
      end
    end
  end

  // Slot counters
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!issuing) begin
        slot[i] <= first_slot(i, rows);
      end else if (slot[i] == rows - 4'd1) begin
        slot[i] <= 4'd0;
      end else begin
        slot[i] <= slot[i] + 4'd1;
      end
    end
  end

  // LLR register; slots 12 to 15 read as zero and are never selected
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      column_slots[i] = 80'(column_word[i]);
    end
    last_slots = 80'(last_word);
  end

  assign last_slot = slot[3'(cols - 4'd1)];
  assign last_llr = last_slots[last_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= issuing;
    end
  end

  // A block has 5 to 8 columns, so only columns 4 to 7 can be its last
  always_ff @(posedge clk) begin
    llr_index <= issue_index;
    llr_last <= issue_last;
    for (int i = 0; i < 8; i++) begin
      if (4'(i) >= cols) begin
        llr[i] <= 5'd0;
      end else if (i >= 4 && start && 4'(i) == cols - 4'd1) begin
        llr[i] <= last_llr;
      end else begin
        llr[i] <= column_slots[i][slot[i]];
      end
    end
  end

endmodule
