// Beat framing and pairing of bins whose demapped values differ only in bit 0
module demap_pair_stage
  import decoder_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       hold,
  input  logic                       beat_valid,
  output logic                       beat_ready,
  input  logic [BEAT_WIDTH-1:0]      beat_magnitude,
  input  logic                       beat_first,
  input  logic [3:0]                 beat_sf,
  input  logic                       beat_header,
  output logic                       pair_valid,
  output logic                       pair_first,
  output logic                       pair_last,
  output logic [MAX_SF-1:0]          pair_value,
  output logic [MAGNITUDE_WIDTH-1:0] pair_low,
  output logic [MAGNITUDE_WIDTH-1:0] pair_high,
  output logic [MAGNITUDE_WIDTH-1:0] pair_maximum,
  output logic [3:0]                 word_sf,
  output logic                       word_header
);

  localparam int COUNT_WIDTH = MAX_SF - 1;

  logic                       in_symbol;
  logic [COUNT_WIDTH-1:0]     beat_count;
  logic                       wrap_pending;
  logic [3:0]                 symbol_sf;
  logic                       symbol_header;
  logic [MAGNITUDE_WIDTH-1:0] first_bin;
  logic [MAGNITUDE_WIDTH-1:0] previous_bin;
  logic                       take_beat;
  logic [COUNT_WIDTH-1:0]     beat_index;
  logic [3:0]                 sf;
  logic                       last;
  logic [MAGNITUDE_WIDTH-1:0] magnitude_low;
  logic [MAGNITUDE_WIDTH-1:0] magnitude_high;
  logic                       emit;
  logic [COUNT_WIDTH-1:0]     pair_index;
  logic [MAGNITUDE_WIDTH-1:0] upper_bin;

  // Pairing needs exactly two bins a beat
  if (BINS_PER_CYCLE != 2) begin : g_bins_check
    $error("demap_pair_stage supports BINS_PER_CYCLE = 2 only");
  end

  // Beat framing
  assign beat_ready = !hold;
  assign take_beat = beat_valid && !hold && (in_symbol || beat_first);
  assign beat_index = in_symbol ? beat_count : '0;
  assign sf = in_symbol ? symbol_sf : beat_sf;
  assign last = beat_index == COUNT_WIDTH'((1 << sf) / 2 - 1);
  assign magnitude_low = beat_magnitude[MAGNITUDE_WIDTH-1:0];
  assign magnitude_high = beat_magnitude[2*MAGNITUDE_WIDTH-1:MAGNITUDE_WIDTH];

  // A beat without bin_first outside a symbol is dropped, as the top's station does
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_symbol <= 1'b0;
      beat_count <= '0;
      wrap_pending <= 1'b0;
    end else if (!hold) begin
      if (take_beat) begin
        in_symbol <= !last;
        beat_count <= beat_index + 1'b1;
      end
      wrap_pending <= take_beat && last;
    end
  end

  // Symbol tag and saved bins
  always_ff @(posedge clk) begin
    if (take_beat && !in_symbol) begin
      symbol_sf <= beat_sf;
      symbol_header <= beat_header;
      first_bin <= magnitude_low;
    end
    if (take_beat) begin
      previous_bin <= magnitude_high;
    end
  end

  // Pair p holds bins 2p+1 and 2p+2, whose values before Gray mapping are 2p and 2p+1. The last
  // pair wraps to bin 0 and is sent in the cycle after the last beat, which a first beat leaves free.
  assign emit = wrap_pending || (take_beat && beat_index != '0);
  assign upper_bin = wrap_pending ? first_bin : magnitude_low;

  // After a last beat, beat_count holds the pair count modulo its width (0 at SF12)
  assign pair_index = (wrap_pending ? beat_count : beat_index) - 1'b1;

  // Pair register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (!hold) begin
      pair_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && emit) begin
      pair_first <= !wrap_pending && beat_index == COUNT_WIDTH'(1);
      pair_last <= wrap_pending;
      pair_value <= {pair_index ^ (pair_index >> 1), pair_index[0]};
      pair_low <= previous_bin;
      pair_high <= upper_bin;
      pair_maximum <= upper_bin > previous_bin ? upper_bin : previous_bin;
    end
    if (!hold && wrap_pending) begin
      word_sf <= symbol_sf;
      word_header <= symbol_header;
    end
  end

endmodule
