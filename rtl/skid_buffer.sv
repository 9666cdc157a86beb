// Two-entry skid buffer with a registered ready and valid.
// The two entries are used in turn, and the output is picked from them by a read pointer. The consumer's ready
// therefore moves only the pointer and the occupancy flags, and never reaches the data registers, which load
// whenever they are free. in_ready_next is the ready of the next cycle, for a producer that registers a ready of
// its own.
module skid_buffer #(
  parameter int WIDTH = 8
)(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  output logic             in_ready_next,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0][WIDTH-1:0] entries;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  write_pointer;
  logic                  read_pointer;
  logic                  take;
  logic                  give;

  assign take = in_valid && in_ready;
  assign give = out_valid && out_ready;
  assign out_data = entries[read_pointer];

  // Occupancy
  // A take needs room and a give a beat, so the flags below are count_next written out by case.
  always_comb begin
    count_next = count;
    if (take && !give) begin
      count_next = count + 2'd1;
    end else if (give && !take) begin
      count_next = count - 2'd1;
    end
  end

  assign in_ready_next = out_ready || !(count[1] || (count[0] && take));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ take;
      read_pointer <= read_pointer ^ give;
      out_valid <= take || count[1] || (count[0] && !out_ready);
      in_ready <= in_ready_next;
    end
  end

  // Data
  // The entry at the write pointer is free whenever in_ready is high.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (in_ready && write_pointer == 1'(i)) begin
        entries[i] <= in_data;
      end
    end
  end

endmodule
