// Lane demapper: bin beats in, one word of LLRs per symbol out.
// Bins are taken in pairs whose Gray-demapped values differ only in bit 0, so every other bit sees
// the pair's larger magnitude as its candidate, and each bit keeps a running maximum per polarity at
// one pair a cycle. In the cycle after a symbol's last pair the maxima still hold that symbol, and
// the LLRs are formed and packed straight into the word register while the next symbol starts.
module lane_demapper
  import decoder_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bin_valid,
  output logic                  bin_ready,
  input  logic [BEAT_WIDTH-1:0] bin_magnitude,
  input  logic                  bin_first,
  input  logic [3:0]            bin_sf,
  input  logic                  bin_header,
  output logic                  wr_valid,
  input  logic                  wr_ready,
  output logic [63:0]           wr_data
);

  localparam logic signed [MAGNITUDE_WIDTH:0] LLR_MAX = (MAGNITUDE_WIDTH + 1)'(2 ** (LLR_WIDTH - 1) - 1);
  localparam logic signed [MAGNITUDE_WIDTH:0] LLR_MIN = (MAGNITUDE_WIDTH + 1)'(-(2 ** (LLR_WIDTH - 1)));

  logic                              beat_valid;
  logic                              beat_ready;
  logic [BEAT_WIDTH-1:0]             beat_magnitude;
  logic                              beat_first;
  logic [3:0]                        beat_sf;
  logic                              beat_header;
  logic                              pair_valid;
  logic                              pair_first;
  logic                              pair_last;
  logic [MAX_SF-1:0]                 pair_value;
  logic [MAGNITUDE_WIDTH-1:0]        pair_low;
  logic [MAGNITUDE_WIDTH-1:0]        pair_high;
  logic [MAGNITUDE_WIDTH-1:0]        pair_maximum;
  logic [3:0]                        word_sf;
  logic                              word_header;
  logic                              stall;
  logic                              update;
  logic                              finishing;
  logic [MAGNITUDE_WIDTH-1:0]        maximum_zero [MAX_SF];
  logic [MAGNITUDE_WIDTH-1:0]        maximum_one [MAX_SF];
  logic [MAX_SF*LLR_WIDTH-1:0]       llr;
  logic [MAX_SF*LLR_WIDTH-1:0]       llr_kept;
  logic [3:0]                        kept_count;
  logic [MAX_SF*LLR_WIDTH-1:0]       word;

  // Bin input buffer
  demap_skid_buffer #(
    .WIDTH(BEAT_WIDTH + 6)
  ) u_skid_buffer (
    .clk,
    .rst_n,
    .in_valid(bin_valid),
    .in_ready(bin_ready),
    .in_data({bin_header, bin_sf, bin_first, bin_magnitude}),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data({beat_header, beat_sf, beat_first, beat_magnitude})
  );

  // Framing and pairing
  demap_pair_stage u_pair_stage (
    .clk,
    .rst_n,
    .hold(stall),
    .beat_valid,
    .beat_ready,
    .beat_magnitude,
    .beat_first,
    .beat_sf,
    .beat_header,
    .pair_valid,
    .pair_first,
    .pair_last,
    .pair_value,
    .pair_low,
    .pair_high,
    .pair_maximum,
    .word_sf,
    .word_header
  );

  // The last pair waits while the word register is full, because the word is formed from the
  // maxima in the next cycle, before the next symbol's first pair can overwrite them
  assign stall = pair_valid && pair_last && wr_valid;
  assign update = pair_valid && !stall;

  // Bit 0 maxima, which split the pair between the two polarities
  demap_running_maximum #(
    .WIDTH(MAGNITUDE_WIDTH)
  ) u_zero_0 (
    .clk,
    .update,
    .restart(pair_first),
    .select(1'b1),
    .candidate(pair_value[0] ? pair_high : pair_low),
    .maximum(maximum_zero[0])
  );

  demap_running_maximum #(
    .WIDTH(MAGNITUDE_WIDTH)
  ) u_one_0 (
    .clk,
    .update,
    .restart(pair_first),
    .select(1'b1),
    .candidate(pair_value[0] ? pair_low : pair_high),
    .maximum(maximum_one[0])
  );

  // Maxima of the other bits, both bins on one polarity
  for (genvar b = 1; b < MAX_SF; b++) begin : g_bit
    demap_running_maximum #(
      .WIDTH(MAGNITUDE_WIDTH)
    ) u_zero (
      .clk,
      .update,
      .restart(pair_first),
      .select(!pair_value[b]),
      .candidate(pair_maximum),
      .maximum(maximum_zero[b])
    );

    demap_running_maximum #(
      .WIDTH(MAGNITUDE_WIDTH)
    ) u_one (
      .clk,
      .update,
      .restart(pair_first),
      .select(pair_value[b]),
      .candidate(pair_maximum),
      .maximum(maximum_one[b])
    );
  end

  // Symbol end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finishing <= 1'b0;
    end else begin
      finishing <= update && pair_last;
    end
  end

  // LLR per bit
  always_comb begin
    logic signed [MAGNITUDE_WIDTH:0] difference;
    logic signed [MAGNITUDE_WIDTH:0] scaled;
    for (int b = 0; b < MAX_SF; b++) begin
      difference = $signed({1'b0, maximum_one[b]}) - $signed({1'b0, maximum_zero[b]});
      scaled = difference >>> LLR_SHIFT;
      if (scaled > LLR_MAX) begin
        llr[LLR_WIDTH*b +: LLR_WIDTH] = LLR_MAX[LLR_WIDTH-1:0];
      end else if (scaled < LLR_MIN) begin
        llr[LLR_WIDTH*b +: LLR_WIDTH] = LLR_MIN[LLR_WIDTH-1:0];
      end else begin
        llr[LLR_WIDTH*b +: LLR_WIDTH] = scaled[LLR_WIDTH-1:0];
      end
    end
  end

  // Packing
  assign llr_kept = word_header ? llr >> (2 * LLR_WIDTH) : llr;
  assign kept_count = word_header ? word_sf - 4'd2 : word_sf;

  always_comb begin
    word = '0;
    for (int i = 0; i < MAX_SF; i++) begin
      if (i < kept_count) begin
        word[LLR_WIDTH*i +: LLR_WIDTH] = llr_kept[LLR_WIDTH*i +: LLR_WIDTH];
      end
    end
  end

  // Word register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (finishing) begin
      wr_valid <= 1'b1;
    end else if (wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finishing) begin
      wr_data[MAX_SF*LLR_WIDTH-1:0] <= word;
    end
  end

  assign wr_data[WORD_WIDTH-1:MAX_SF*LLR_WIDTH] = '0;

endmodule
