// Context table ports: clear sweep, state reads and writes, and register reads of the table.
// After reset port B writes zero to all 256 words while sweep_busy is high. Later port B carries
// the state write-back, and port A the dispatch reads, with register reads in the cycles that
// dispatch leaves free. Both ports are driven from flip-flops. Port A's read data is registered
// before any use, so a word reaches dispatch or the register port two cycles after its read.
module manager_table_port (
  input  logic        clk,
  input  logic        rst_n,
  output logic        sweep_busy,

  input  logic        state_read_valid,
  input  logic [7:0]  state_read_address,
  input  logic        state_write_valid,
  input  logic [7:0]  state_write_address,
  input  logic [31:0] state_write_data,

  input  logic        table_read_valid,
  input  logic [7:0]  table_read_address,
  output logic        table_read_done,
  output logic [31:0] table_read_data,

  output logic        ram_a_enable,
  output logic [7:0]  ram_a_address,
  input  logic [31:0] ram_a_read_data,
  output logic [31:0] port_a_data,
  output logic        ram_b_enable,
  output logic [7:0]  ram_b_address,
  output logic [31:0] ram_b_write_data
);

  logic       sweep_issue;
  logic [7:0] sweep_address;
  logic       write_next;
  logic [7:0] write_address_next;
  logic       read_busy;
  logic       read_wait;
  logic       read_start;
  logic       read_issued;
  logic       read_output;
  logic       read_capture;

  // Sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_issue <= 1'b1;
      sweep_busy <= 1'b1;
      sweep_address <= 8'd0;
    end else begin
      if (sweep_issue) begin
        sweep_address <= sweep_address + 8'd1;
        if (sweep_address == 8'hFF) begin
          sweep_issue <= 1'b0;
        end
      end
      if (!sweep_issue) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // Port B
  assign write_next = sweep_issue || state_write_valid;
  assign write_address_next = sweep_issue ? sweep_address : state_write_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_b_enable <= 1'b0;
      ram_b_address <= 8'd0;
    end else begin
      ram_b_enable <= write_next;
      if (write_next) begin
        ram_b_address <= write_address_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_next) begin
      ram_b_write_data <= sweep_issue ? 32'd0 : state_write_data;
    end
  end

  // Register reads
  // A read that would meet a port B write of its own word waits a cycle, so it returns the new word.
  assign read_busy = read_issued || read_output || read_capture || table_read_done;
  assign read_wait = write_next && write_address_next == table_read_address;
  assign read_start = table_read_valid && !read_busy && !sweep_busy && !state_read_valid && !read_wait;

  // Port A
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_a_enable <= 1'b0;
      ram_a_address <= 8'd0;
      read_issued <= 1'b0;
      read_output <= 1'b0;
      read_capture <= 1'b0;
      table_read_done <= 1'b0;
    end else begin
      ram_a_enable <= state_read_valid || read_start;
      if (state_read_valid) begin
        ram_a_address <= state_read_address;
      end else if (read_start) begin
        ram_a_address <= table_read_address;
      end
      read_issued <= read_start;
      read_output <= read_issued;
      read_capture <= read_output;
      table_read_done <= read_capture;
    end
  end

  // Port A data register
  // It has no enable and no logic in front, so the layout can place it beside the SRAM. The SRAM's
  // clock-to-output at the slow corner leaves too little of the cycle to cross the hub.
  always_ff @(posedge clk) begin
    port_a_data <= ram_a_read_data;
  end

  always_ff @(posedge clk) begin
    if (read_capture) begin
      table_read_data <= port_a_data;
    end
  end

`ifndef SYNTHESIS
  // Port A never reads the word that port B writes
  assert property (@(posedge clk) disable iff (!rst_n)
    !(ram_a_enable && ram_b_enable && ram_a_address == ram_b_address));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(sweep_busy && state_read_valid));
`endif

endmodule
