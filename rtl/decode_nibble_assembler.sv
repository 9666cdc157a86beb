// Nibble assembler: turns a block's nibbles into payload words and the context's new state.
// A header block checks its first five nibbles and opens the packet; payload nibbles are dewhitened
// by byte index, fed to the CRC at each completed byte and packed into 32-bit words. The state
// registers follow the descriptor port while the lane is idle, so they start each block with the
// context's stored state and end it with the state to write back.
module decode_nibble_assembler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        state_load,
  input  logic [63:0] state_in,
  input  logic        block_start,
  input  logic        header_block,
  input  logic        nibble_valid,
  input  logic [3:0]  nibble_index,
  input  logic        nibble_last,
  input  logic [3:0]  nibble,
  output logic [63:0] state,
  output logic        last_consumed,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_last,
  output logic        word_crc_ok,
  output logic        block_end
);

  typedef logic [255:0][7:0] whitening_table_t;

  function automatic logic [7:0] whitening_step(input logic [7:0] w);
    return {w[6:0], w[7] ^ w[5] ^ w[4] ^ w[3]};
  endfunction

  function automatic whitening_table_t whitening_entries();
    whitening_table_t entries;
    logic [7:0]       w;
    w = 8'hFF;
    for (int j = 0; j < 256; j++) begin
      entries[j] = w;
      w = whitening_step(w);
    end
    return entries;
  endfunction

  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] c;
    c = crc ^ {data, 8'h00};
    for (int b = 0; b < 8; b++) begin
      c = c[15] ? {c[14:0], 1'b0} ^ 16'h1021 : {c[14:0], 1'b0};
    end
    return c;
  endfunction

  // The PHY sends CRC16 of all bytes but the last two, XORed with those two bytes. That value is the plain
  // CRC of all bytes times x^-16 modulo the polynomial, so the plain CRC is divided by x sixteen times.
  function automatic logic [15:0] crc_expected(input logic [15:0] crc);
    logic [15:0] c;
    c = crc;
    for (int b = 0; b < 16; b++) begin
      c = c[0] ? {1'b1, c[15:1] ^ 15'h0810} : {1'b0, c[15:1]};
    end
    return c;
  endfunction

  function automatic logic [4:0] header_checksum(input logic [3:0] n0, input logic [3:0] n1,
                                                 input logic [3:0] n2);
    return {n0[3] ^ n0[2] ^ n0[1] ^ n0[0],
            n0[3] ^ n1[3] ^ n1[2] ^ n1[1] ^ n2[0],
            n0[2] ^ n1[3] ^ n1[0] ^ n2[3] ^ n2[1],
            n0[1] ^ n1[2] ^ n1[0] ^ n2[2] ^ n2[1] ^ n2[0],
            n0[0] ^ n1[1] ^ n2[3] ^ n2[2] ^ n2[1] ^ n2[0]};
  endfunction

  localparam whitening_table_t WHITENING = whitening_entries();

  // State fields
  logic [9:0]       index;
  logic [7:0]       length;
  logic             crc_enabled;
  logic [15:0]      crc;
  logic [6:0][3:0]  carry;
  logic             wait_crc;

  logic [9:0]       index_next;
  logic [7:0]       length_next;
  logic             crc_enabled_next;
  logic [15:0]      crc_next;
  logic [6:0][3:0]  carry_next;
  logic             wait_crc_next;

  logic [7:0]       whitening;
  logic [7:0]       whitening_next;
  logic [7:0]       final_byte;
  logic             emit;
  logic [31:0]      emit_data;
  logic             emit_last;
  logic             emit_crc_ok;
  logic [3:0]       header_nibble [4];

  logic             header_part;
  logic             payload_open;
  logic             payload_last;
  logic [2:0]       position;
  logic [3:0]       plain;
  logic [3:0]       low_nibble;
  logic [15:0]      crc_updated;
  logic [7:0][3:0]  filled;
  logic [15:0]      crc_checked;
  logic [7:0]       header_length;
  logic             header_good;

  assign state = {wait_crc, carry, crc, crc_enabled, length, index};

  // Nibble decode
  assign header_part = header_block && nibble_index < 4'd5;
  assign payload_open = length != 8'd0;
  assign payload_last = index[0] && index[9:1] == {1'b0, final_byte};
  assign position = index[2:0];
  assign plain = nibble ^ (index[0] ? whitening[7:4] : whitening[3:0]);
  assign low_nibble = carry[{index[2:1], 1'b0}];
  assign crc_updated = crc_byte(crc, {plain, low_nibble});
  assign crc_checked = crc ^ (16'(nibble) << {index[1:0], 2'b00});
  assign header_length = {header_nibble[0], header_nibble[1]};
  assign header_good = {header_nibble[3][0], nibble} == header_checksum(header_nibble[0], header_nibble[1],
                                                                        header_nibble[2])
                       && header_length != 8'd0;

  // The nibble goes in at its position; carry is zero beyond the fill, so this is the padded word
  always_comb begin
    filled = {4'd0, carry};
    filled[position] = plain;
  end

  // Next state and word
  always_comb begin
    index_next = index;
    length_next = length;
    crc_enabled_next = crc_enabled;
    crc_next = crc;
    carry_next = carry;
    wait_crc_next = wait_crc;
    whitening_next = whitening;
    emit = 1'b0;
    emit_data = 32'd0;
    emit_last = 1'b0;
    emit_crc_ok = 1'b0;

    if (header_part) begin
      // A header block closes whatever packet the context still has open
      if (nibble_index == 4'd0) begin
        emit = state != 64'd0;
        emit_last = 1'b1;
        {wait_crc_next, carry_next, crc_next, crc_enabled_next, length_next, index_next} = 64'd0;
      end

      if (nibble_index == 4'd4) begin
        if (header_good) begin
          length_next = header_length;
          crc_enabled_next = header_nibble[2][0];
          whitening_next = 8'hFF;
        end else begin
          emit = 1'b1;
          emit_last = 1'b1;
        end
      end
    end else if (wait_crc) begin
      if (index[1:0] == 2'd3) begin
        emit = 1'b1;
        emit_data = {length[3:0], carry};
        emit_last = 1'b1;
        emit_crc_ok = crc_checked == 16'd0;
        {wait_crc_next, carry_next, crc_next, crc_enabled_next, length_next, index_next} = 64'd0;
      end else begin
        crc_next = crc_checked;
        index_next = index + 10'd1;
      end
    end else if (payload_open) begin
      if (index[0]) begin
        crc_next = crc_updated;
        whitening_next = whitening_step(whitening);
      end

      if (payload_last && crc_enabled) begin
        // The last word is held in carry and length until the CRC nibbles have been checked
        wait_crc_next = 1'b1;
        crc_next = crc_expected(crc_updated);
        carry_next = filled[6:0];
        length_next = {4'd0, filled[7]};
        index_next = 10'd0;
      end else if (payload_last) begin
        emit = 1'b1;
        emit_data = filled;
        emit_last = 1'b1;
        emit_crc_ok = 1'b1;
        {wait_crc_next, carry_next, crc_next, crc_enabled_next, length_next, index_next} = 64'd0;
      end else begin
        index_next = index + 10'd1;
        carry_next = filled[6:0];
        if (position == 3'd7) begin
          emit = 1'b1;
          emit_data = filled;
          carry_next = '0;
        end
      end
    end
  end

  // State registers
  always_ff @(posedge clk) begin
    if (state_load) begin
      {wait_crc, carry, crc, crc_enabled, length, index} <= state_in;
    end else if (nibble_valid) begin
      index <= index_next;
      length <= length_next;
      crc_enabled <= crc_enabled_next;
      crc <= crc_next;
      carry <= carry_next;
      wait_crc <= wait_crc_next;
    end
  end

  // Whitening byte of the current byte index
  always_ff @(posedge clk) begin
    if (block_start) begin
      whitening <= WHITENING[index[8:1]];
    end else if (nibble_valid) begin
      whitening <= whitening_next;
    end
  end

  // Header nibbles
  always_ff @(posedge clk) begin
    if (nibble_valid && header_part && nibble_index < 4'd4) begin
      header_nibble[nibble_index[1:0]] <= nibble;
    end
  end

  // Index of the packet's last byte, ready before its nibbles arrive
  always_ff @(posedge clk) begin
    if (block_start) begin
      final_byte <= length - 8'd1;
    end else if (nibble_valid && header_part && nibble_index == 4'd4) begin
      final_byte <= header_length - 8'd1;
    end
  end

  // Word register; the block end follows the block's last word by one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      last_consumed <= 1'b0;
      block_end <= 1'b0;
    end else begin
      word_valid <= nibble_valid && emit;
      last_consumed <= nibble_valid && nibble_last;
      block_end <= last_consumed;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= emit_data;
    word_last <= emit_last;
    word_crc_ok <= emit_crc_ok;
  end

endmodule
