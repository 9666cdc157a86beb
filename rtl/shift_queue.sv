// Small FIFO that shifts toward entry 0, so the head is always a flop
module shift_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
)(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             space,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic [WIDTH-1:0]       entries [DEPTH];

  assign head_data = entries[0];

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // Occupancy
  // The flags are registered, so they already count this cycle's push and pop. They are written out by case,
  // because a push never comes without space and a pop never without a head, and this keeps the push a gate
  // or two from the flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      head_valid <= 1'b0;
      space <= 1'b0;
    end else begin
      count <= count_next;
      head_valid <= push || (pop ? count > COUNT_WIDTH'(1) : count != '0);
      space <= pop || (push ? count < COUNT_WIDTH'(DEPTH - 1) : count < COUNT_WIDTH'(DEPTH));
    end
  end

  // Entries
  // The first free entry takes push_data in every cycle, with or without a push, so the push only counts.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        if (COUNT_WIDTH'(i + 1) == count) begin
          entries[i] <= push_data;
        end else if (i < DEPTH - 1) begin
          entries[i] <= entries[i + 1];
        end
      end else if (COUNT_WIDTH'(i) == count) begin
        entries[i] <= push_data;
      end
    end
  end

endmodule
