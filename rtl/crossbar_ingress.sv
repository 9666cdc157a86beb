// Crossbar ingress of one lane, in the hub at the lane's corner.
// Words from the lane take their address from the grant queue, which the bin station fills in symbol order, and a
// discarded symbol's word is dropped here. The head grant waits in the write register for its word, so the lane's
// valid only sets flags. Reads wait in their own eight-entry queue, so a read never waits behind a write. A write
// that a bank arbiter takes is reported to the block manager.
module crossbar_ingress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push_valid,
  input  logic [6:0]  push_context,
  input  logic        push_half,
  input  logic [2:0]  push_column,
  input  logic        push_discard,
  input  logic        push_last,
  input  logic [3:0]  push_sf,
  input  logic [1:0]  push_rate,
  input  logic        push_header,
  output logic        grant_queue_space,

  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [63:0] wr_data,

  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [2:0]  rd_bank,
  input  logic [7:0]  rd_row,

  output logic        write_valid,
  output logic [2:0]  write_bank,
  output logic [7:0]  write_row,
  output logic [63:0] write_data,
  input  logic        write_taken,

  output logic [7:0]  read_request,
  output logic [7:0]  read_row,
  input  logic        read_taken,

  output logic        written_valid,
  output logic [6:0]  written_context,
  output logic        written_half,
  output logic        written_last,
  output logic [3:0]  written_sf,
  output logic [1:0]  written_rate,
  output logic        written_header
);

  // Grant queue
  logic        grant_valid;
  logic [6:0]  grant_context;
  logic        grant_half;
  logic [2:0]  grant_column;
  logic        grant_discard;
  logic        grant_last;
  logic [3:0]  grant_sf;
  logic [1:0]  grant_rate;
  logic        grant_header;
  logic        arm;

  shift_queue #(
    .WIDTH (20),
    .DEPTH (4)
  ) u_grant_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push_valid),
    .push_data  ({push_context, push_half, push_column, push_discard, push_last, push_sf, push_rate, push_header}),
    .space      (grant_queue_space),
    .head_valid (grant_valid),
    .head_data  ({grant_context, grant_half, grant_column, grant_discard, grant_last, grant_sf, grant_rate,
                  grant_header}),
    .pop        (arm)
  );

  // Write register
  // The head grant moves into the register's address fields as soon as the register is empty, and wr_ready is
  // the flag that it waits there for its word. The lane's valid then sets write_valid and clears wr_ready, and
  // the data register follows wr_data for as long as wr_ready is high, so no enable waits for the lane.
  logic armed_discard;

  assign arm = !wr_ready && !write_valid && grant_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      wr_ready <= 1'b0;
    end else begin
      write_valid <= (write_valid && !write_taken) || (wr_valid && wr_ready && !armed_discard);
      wr_ready <= arm || (wr_ready && !wr_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (arm) begin
      armed_discard <= grant_discard;
      write_bank <= grant_context[2:0];
      write_row <= {grant_context[6:3], grant_half, grant_column};
      written_context <= grant_context;
      written_half <= grant_half;
      written_last <= grant_last;
      written_sf <= grant_sf;
      written_rate <= grant_rate;
      written_header <= grant_header;
    end

    if (wr_ready) begin
      write_data <= wr_data;
    end
  end

  // Written report
  // It is raised in the cycle in which the bank request register holds the word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= write_valid && write_taken;
    end
  end

  // Read queue
  logic       read_valid;
  logic [2:0] read_bank;

  shift_queue #(
    .WIDTH (11),
    .DEPTH (8)
  ) u_read_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (rd_valid && rd_ready),
    .push_data  ({rd_bank, rd_row}),
    .space      (rd_ready),
    .head_valid (read_valid),
    .head_data  ({read_bank, read_row}),
    .pop        (read_valid && read_taken)
  );

  always_comb begin
    read_request = '0;
    read_request[read_bank] = read_valid;
  end

endmodule
