// Register file in the clk domain.
// A request seen through the synchronizer is latched with the command that the register port holds, performed
// once (not before the table sweep has ended) and acknowledged with a level that stays high until the request
// falls. Table words are read through the block manager. The counters add the event pulses of the stations, the
// merge and the context engine. A read or a write clears one, and the events of that cycle start the new count.
module register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep_busy,

  input  logic        request_level,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [7:0]  request_data,
  output logic        ack_level,
  output logic [31:0] read_result,

  input  logic        packet_good_event,
  input  logic        packet_failed_event,
  input  logic [3:0]  illegal_events,
  input  logic        discard_event,

  output logic        table_read_valid,
  output logic [7:0]  table_read_address,
  input  logic        table_read_done,
  input  logic [31:0] table_read_data
);

  localparam logic [31:0] IDENTITY_VALUE = 32'h434F5744;
  localparam logic [31:0] REVISION_VALUE = 32'h00000001;

  localparam logic [7:0] IDENTITY          = 8'h00;
  localparam logic [7:0] REVISION          = 8'h01;
  localparam logic [7:0] PACKETS_GOOD      = 8'h02;
  localparam logic [7:0] PACKETS_FAILED    = 8'h03;
  localparam logic [7:0] ILLEGAL_TAGS      = 8'h04;
  localparam logic [7:0] DISCARDED_SYMBOLS = 8'h05;
  localparam logic [7:0] TABLE_ADDRESS     = 8'h08;
  localparam logic [7:0] TABLE_DATA        = 8'h09;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    TABLE_WAIT,
    ACKNOWLEDGE
  } access_state_t;

  access_state_t state;

  logic request_seen;

  sync_two_flop u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  // Command capture
  logic        command_write;
  logic [7:0]  command_address;
  logic [7:0]  command_data;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      command_write <= request_write;
      command_address <= request_address;
      command_data <= request_data;
    end
  end

  // Counters
  logic [31:0] packets_good;
  logic [31:0] packets_failed;
  logic [31:0] illegal_tags;
  logic [31:0] discarded_symbols;
  logic [2:0]  illegal_count;
  logic        clearing;

  assign illegal_count = 3'(illegal_events[0]) + 3'(illegal_events[1]) + 3'(illegal_events[2])
                       + 3'(illegal_events[3]);
  assign clearing = state == EXECUTE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packets_good <= '0;
      packets_failed <= '0;
      illegal_tags <= '0;
      discarded_symbols <= '0;
    end else begin
      if (clearing && command_address == PACKETS_GOOD) begin
        packets_good <= 32'(packet_good_event);
      end else if (packet_good_event) begin
        packets_good <= packets_good + 32'd1;
      end

      if (clearing && command_address == PACKETS_FAILED) begin
        packets_failed <= 32'(packet_failed_event);
      end else if (packet_failed_event) begin
        packets_failed <= packets_failed + 32'd1;
      end

      if (clearing && command_address == ILLEGAL_TAGS) begin
        illegal_tags <= 32'(illegal_count);
      end else begin
        illegal_tags <= illegal_tags + 32'(illegal_count);
      end

      if (clearing && command_address == DISCARDED_SYMBOLS) begin
        discarded_symbols <= 32'(discard_event);
      end else if (discard_event) begin
        discarded_symbols <= discarded_symbols + 32'd1;
      end
    end
  end

  // Access sequence
  logic [31:0] register_value;

  always_comb begin
    case (command_address)
      IDENTITY:          register_value = IDENTITY_VALUE;
      REVISION:          register_value = REVISION_VALUE;
      PACKETS_GOOD:      register_value = packets_good;
      PACKETS_FAILED:    register_value = packets_failed;
      ILLEGAL_TAGS:      register_value = illegal_tags;
      DISCARDED_SYMBOLS: register_value = discarded_symbols;
      TABLE_ADDRESS:     register_value = {24'h0, table_read_address};
      default:           register_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ack_level <= 1'b0;
      table_read_valid <= 1'b0;
      table_read_address <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen && !sweep_busy) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (!command_write && command_address == TABLE_DATA) begin
            table_read_valid <= 1'b1;
            state <= TABLE_WAIT;
          end else begin
            if (command_write && command_address == TABLE_ADDRESS) begin
              table_read_address <= command_data;
            end
            ack_level <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end

        TABLE_WAIT: begin
          if (table_read_done) begin
            table_read_valid <= 1'b0;
            ack_level <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end

        ACKNOWLEDGE: begin
          if (!request_seen) begin
            ack_level <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read result
  // It has no reset. An rst_n reset can meet an acknowledge that register_port has already taken into its
  // synchronizer, and the port then samples this register during the reset, so it must still hold the word read.
  always_ff @(posedge clk) begin
    if (state == EXECUTE && !command_write && command_address != TABLE_DATA) begin
      read_result <= register_value;
    end else if (state == TABLE_WAIT && table_read_done) begin
      read_result <= table_read_data;
    end
  end

endmodule
