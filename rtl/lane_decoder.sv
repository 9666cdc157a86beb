// Lane decoder: block descriptors in, payload words and new decoder states out.
// A descriptor starts the fetch of the block's column words into the block buffer, and a fetch-done
// beat frees the half at the top once the last word is in. The block is then deinterleaved and
// soft-decoded one codeword a cycle, and the nibble assembler turns the nibbles into payload words
// and the context's new state. The next descriptor is taken once the block-done beat and the
// block-end beat have both left.
module lane_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        blk_valid,
  output logic        blk_ready,
  input  logic [6:0]  blk_context,
  input  logic        blk_half,
  input  logic [3:0]  blk_sf,
  input  logic [1:0]  blk_rate,
  input  logic        blk_header,
  input  logic [63:0] blk_state,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [2:0]  rd_bank,
  output logic [7:0]  rd_row,
  input  logic        rd_data_valid,
  input  logic [63:0] rd_data,
  output logic        done_valid,
  input  logic        done_ready,
  output logic        done_block,
  output logic [6:0]  done_context,
  output logic        done_half,
  output logic [63:0] done_state,
  output logic        pkt_valid,
  input  logic        pkt_ready,
  output logic [31:0] pkt_data,
  output logic [6:0]  pkt_context,
  output logic        pkt_word,
  output logic        pkt_last,
  output logic        pkt_crc_ok,
  output logic        pkt_block_end
);

  logic                   capture;
  logic                   descriptor_open;
  logic                   active;
  logic                   block_start;
  logic                   done_sent;
  logic                   end_sent;
  logic                   block_done_accepted;
  logic                   end_accepted;
  logic                   finish;
  logic [6:0]             block_context;
  logic                   block_half;
  logic [3:0]             block_sf;
  logic [1:0]             block_rate;
  logic                   block_header;
  logic [3:0]             rows;
  logic [3:0]             cols;
  logic [2:0]             request_column;
  logic                   read_valid;
  logic [63:0]            read_data;
  logic [2:0]             return_column;
  logic                   fetch_complete;
  logic [7:0][63:0]       column_word;
  logic                   llr_valid;
  logic [3:0]             llr_index;
  logic                   llr_last;
  logic [7:0][4:0]        llr;
  logic                   nibble_valid;
  logic [3:0]             nibble_index;
  logic                   nibble_last;
  logic [3:0]             nibble;
  logic [63:0]            state;
  logic                   last_consumed;
  logic                   word_valid;
  logic [31:0]            word_data;
  logic                   word_last;
  logic                   word_crc_ok;
  logic                   block_end;
  logic                   block_done_pending;
  logic                   block_done_request;
  logic                   block_done_load;

  // Descriptor register, open while idle
  assign capture = blk_valid && blk_ready;

  always_ff @(posedge clk) begin
    if (descriptor_open) begin
      block_context <= blk_context;
      block_half <= blk_half;
      block_sf <= blk_sf;
      block_rate <= blk_rate;
      block_header <= blk_header;
    end
  end

  assign rows = block_header ? block_sf - 4'd2 : block_sf;
  assign cols = block_header ? 4'd8 : 4'd5 + 4'(block_rate);

  // Block sequence
  assign block_done_accepted = done_valid && done_ready && done_block;
  assign end_accepted = pkt_valid && pkt_ready && pkt_block_end;
  assign finish = active && (done_sent || block_done_accepted) && (end_sent || end_accepted);

  // descriptor_open copies blk_ready for the descriptor and state loads, which keeps the port's
  // flop lightly loaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      blk_ready <= 1'b0;
      descriptor_open <= 1'b0;
      block_start <= 1'b0;
      done_sent <= 1'b0;
      end_sent <= 1'b0;
    end else begin
      block_start <= capture;
      if (capture) begin
        active <= 1'b1;
        blk_ready <= 1'b0;
        descriptor_open <= 1'b0;
        done_sent <= 1'b0;
        end_sent <= 1'b0;
      end else if (!active || finish) begin
        active <= 1'b0;
        blk_ready <= 1'b1;
        descriptor_open <= 1'b1;
      end else begin
        done_sent <= done_sent || block_done_accepted;
        end_sent <= end_sent || end_accepted;
      end
    end
  end

  // Read requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      request_column <= 3'd0;
    end else if (capture) begin
      rd_valid <= 1'b1;
      request_column <= 3'd0;
    end else if (rd_valid && rd_ready) begin
      if ({1'b0, request_column} == cols - 4'd1) begin
        rd_valid <= 1'b0;
      end else begin
        request_column <= request_column + 3'd1;
      end
    end
  end

  assign rd_bank = block_context[2:0];
  assign rd_row = {block_context[6:3], block_half, request_column};

  // Read data input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= rd_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= rd_data;
  end

  // Words return in request order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_column <= 3'd0;
    end else if (capture) begin
      return_column <= 3'd0;
    end else if (read_valid) begin
      return_column <= return_column + 3'd1;
    end
  end

  assign fetch_complete = read_valid && {1'b0, return_column} == cols - 4'd1;

  decode_block_buffer u_buffer (
    .clk,
    .test_mode,
    .write_enable(read_valid),
    .write_column(return_column),
    .write_data(read_data),
    .column_word
  );

  // Decode pipeline; a header block is always coded at rate 4/8, whatever its tag says
  decode_deinterleaver u_deinterleaver (
    .clk,
    .rst_n,
    .start(fetch_complete),
    .rows,
    .cols,
    .column_word,
    .last_word(read_data),
    .llr_valid,
    .llr_index,
    .llr_last,
    .llr
  );

  decode_soft_decoder u_soft_decoder (
    .clk,
    .rst_n,
    .rate(block_header ? 2'd3 : block_rate),
    .llr_valid,
    .llr_index,
    .llr_last,
    .llr,
    .nibble_valid,
    .nibble_index,
    .nibble_last,
    .nibble
  );

  decode_nibble_assembler u_assembler (
    .clk,
    .rst_n,
    .state_load(descriptor_open),
    .state_in(blk_state),
    .block_start,
    .header_block(block_header),
    .nibble_valid,
    .nibble_index,
    .nibble_last,
    .nibble,
    .state,
    .last_consumed,
    .word_valid,
    .word_data,
    .word_last,
    .word_crc_ok,
    .block_end
  );

  decode_packet_queue u_packet_queue (
    .clk,
    .rst_n,
    .word_valid,
    .word_data,
    .word_last,
    .word_crc_ok,
    .block_end,
    .pkt_valid,
    .pkt_ready,
    .pkt_data,
    .pkt_word,
    .pkt_last,
    .pkt_crc_ok,
    .pkt_block_end
  );

  assign pkt_context = block_context;

  // Done beats: fetch done first, then block done with the new state
  // The block-done beat is loaded as soon as the state holds the last nibble, one edge ahead of the
  // block end, which waits for the block's last word to reach the packet queue. It waits for an
  // empty register, not for done_ready, so that the port's ready does not fan out to the 64 state
  // bits; the fetch-done beat has normally left long before.
  assign block_done_request = last_consumed || block_done_pending;
  assign block_done_load = block_done_request && !done_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_block <= 1'b0;
      block_done_pending <= 1'b0;
    end else begin
      if (fetch_complete) begin
        done_valid <= 1'b1;
        done_block <= 1'b0;
      end else if (block_done_load) begin
        done_valid <= 1'b1;
        done_block <= 1'b1;
      end else if (done_ready) begin
        done_valid <= 1'b0;
      end
      block_done_pending <= block_done_request && !block_done_load;
    end
  end

  // The fetch-done beat carries the state as it came in, so that no beat leaves with unknown bits
  always_ff @(posedge clk) begin
    if (fetch_complete || block_done_load) begin
      done_state <= state;
    end
  end

  assign done_context = block_context;
  assign done_half = block_half;

endmodule
