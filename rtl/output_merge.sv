// Output merge of the four lanes' payload streams.
// Each lane's stream first passes a register stage. The merge then takes one lane at a time, round robin, and
// forwards its beats to the output until the block-end beat; beats without a word end the block but are not sent.
// It reports each block end that it takes, and each last word that leaves the output, for the counters.
module output_merge (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      pkt_valid,
  output logic [3:0]      pkt_ready,
  input  logic [3:0][31:0] pkt_data,
  input  logic [3:0][6:0] pkt_context,
  input  logic [3:0]      pkt_word,
  input  logic [3:0]      pkt_last,
  input  logic [3:0]      pkt_crc_ok,
  input  logic [3:0]      pkt_block_end,

  output logic            out_valid,
  input  logic            out_ready,
  output logic [31:0]     out_data,
  output logic [6:0]      out_context,
  output logic            out_last,
  output logic            out_crc_ok,

  output logic [3:0]      merged_block_end,
  output logic            packet_good_event,
  output logic            packet_failed_event
);

  // Register stage per lane
  logic [3:0]       stage_valid;
  logic [3:0]       stage_ready;
  logic [3:0][31:0] stage_data;
  logic [3:0][6:0]  stage_context;
  logic [3:0]       stage_word;
  logic [3:0]       stage_last;
  logic [3:0]       stage_crc_ok;
  logic [3:0]       stage_block_end;

  for (genvar l = 0; l < 4; l++) begin : g_stage
    port_register #(
      .WIDTH (43)
    ) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (pkt_valid[l]),
      .in_ready  (pkt_ready[l]),
      .in_data   ({pkt_data[l], pkt_context[l], pkt_word[l], pkt_last[l], pkt_crc_ok[l], pkt_block_end[l]}),
      .out_valid (stage_valid[l]),
      .out_ready (stage_ready[l]),
      .out_data  ({stage_data[l], stage_context[l], stage_word[l], stage_last[l], stage_crc_ok[l],
                   stage_block_end[l]})
    );
  end

  // Round robin lane choice
  logic       locked;
  logic [1:0] current;
  logic [1:0] first_choice;
  logic [1:0] choice;
  logic       choice_found;

  always_comb begin
    choice = first_choice;
    choice_found = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (!choice_found && stage_valid[first_choice + 2'(i)]) begin
        choice = first_choice + 2'(i);
        choice_found = 1'b1;
      end
    end
  end

  // Current block forwarding
  logic merge_valid;
  logic merge_ready;
  logic head_valid;
  logic head_word;
  logic take;

  assign head_valid = locked && stage_valid[current];
  assign head_word = stage_word[current];
  assign merge_valid = head_valid && head_word;
  assign take = head_valid && (merge_ready || !head_word);

  always_comb begin
    stage_ready = '0;
    stage_ready[current] = locked && (merge_ready || !head_word);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      current <= '0;
      first_choice <= '0;
      merged_block_end <= '0;
    end else begin
      merged_block_end <= '0;
      if (!locked && choice_found) begin
        locked <= 1'b1;
        current <= choice;
      end else if (take && stage_block_end[current]) begin
        locked <= 1'b0;
        first_choice <= current + 2'd1;
        merged_block_end[current] <= 1'b1;
      end
    end
  end

  // Output registers
  stream_register #(
    .WIDTH (41)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (merge_valid),
    .in_ready  (merge_ready),
    .in_data   ({stage_data[current], stage_context[current], stage_last[current], stage_crc_ok[current]}),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  ({out_data, out_context, out_last, out_crc_ok})
  );

  // Packet counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_good_event <= 1'b0;
      packet_failed_event <= 1'b0;
    end else begin
      packet_good_event <= out_valid && out_ready && out_last && out_crc_ok;
      packet_failed_event <= out_valid && out_ready && out_last && !out_crc_ok;
    end
  end

endmodule
