// Packet queue: marks the block's last word and buffers the pkt_ beats.
// The newest word waits in a pending register until the next word or the block's end shows whether
// it ends the block; a block without a word sends a bare block-end beat. A block yields at most
// three beats and the lane takes no new block before its last beat has left, so the port register
// and two ring entries never overflow and the decoder never stalls.
module decode_packet_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  input  logic        word_crc_ok,
  input  logic        block_end,
  output logic        pkt_valid,
  input  logic        pkt_ready,
  output logic [31:0] pkt_data,
  output logic        pkt_word,
  output logic        pkt_last,
  output logic        pkt_crc_ok,
  output logic        pkt_block_end
);

  typedef struct packed {
    logic [31:0] data;
    logic        word;
    logic        last;
    logic        crc_ok;
    logic        block_end;
  } beat_t;

  logic        pending_valid;
  logic [31:0] pending_data;
  logic        pending_last;
  logic        pending_crc_ok;
  logic        push;
  beat_t       push_beat;
  beat_t       ring [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  ring_count;
  logic        ring_empty;
  logic        port_free;
  logic        bypass;
  logic        ring_push;
  logic        ring_pop;
  beat_t       port;

  // Pending word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (word_valid) begin
      pending_valid <= 1'b1;
    end else if (block_end) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      pending_data <= word_data;
      pending_last <= word_last;
      pending_crc_ok <= word_crc_ok;
    end
  end

  // Beat to queue
  always_comb begin
    push = 1'b0;
    push_beat = '0;
    if (word_valid) begin
      push = pending_valid;
      push_beat = '{data: pending_data, word: 1'b1, last: pending_last, crc_ok: pending_crc_ok,
                    block_end: 1'b0};
    end else if (block_end) begin
      push = 1'b1;
      if (pending_valid) begin
        push_beat = '{data: pending_data, word: 1'b1, last: pending_last, crc_ok: pending_crc_ok,
                      block_end: 1'b1};
      end else begin
        push_beat = '{data: 32'd0, word: 1'b0, last: 1'b0, crc_ok: 1'b0, block_end: 1'b1};
      end
    end
  end

  // Ring behind the port register
  // A pushed beat is always written at the write pointer, and the pointer moves only when the beat
  // did not go straight to the port, so pkt_ready steers the port register and the pointers alone.
  assign ring_empty = ring_count == 2'd0;
  assign port_free = !pkt_valid || pkt_ready;
  assign bypass = push && ring_empty && port_free;
  assign ring_push = push && !bypass;
  assign ring_pop = !ring_empty && port_free;

  always_ff @(posedge clk) begin
    if (push) begin
      ring[write_pointer] <= push_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ring_count <= 2'd0;
      pkt_valid <= 1'b0;
    end else begin
      if (ring_push) begin
        write_pointer <= !write_pointer;
      end
      if (ring_pop) begin
        read_pointer <= !read_pointer;
      end
      ring_count <= ring_count + 2'(ring_push) - 2'(ring_pop);
      if (port_free) begin
        pkt_valid <= !ring_empty || push;
      end
    end
  end

  // Port register
  always_ff @(posedge clk) begin
    if (port_free && (!ring_empty || push)) begin
      port <= ring_empty ? push_beat : ring[read_pointer];
    end
  end

  assign pkt_data = port.data;
  assign pkt_word = port.word;
  assign pkt_last = port.last;
  assign pkt_crc_ok = port.crc_ok;
  assign pkt_block_end = port.block_end;

endmodule
