// Decoder pool constants shared by the top and the lane partition
package decoder_pkg;

  // Bins per beat; the top and the hardened lane must agree
  localparam int BINS_PER_CYCLE = 2;
  localparam int MAGNITUDE_WIDTH = 16;
  localparam int BEAT_WIDTH = MAGNITUDE_WIDTH * BINS_PER_CYCLE;

  // LLR scaling: (M1 - M0) >>> LLR_SHIFT, saturated to 5 bits
  localparam int LLR_SHIFT = 8;
  localparam int LLR_WIDTH = 5;

  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int CONTEXTS = 128;
  localparam int CONTEXT_WIDTH = 7;
  localparam int WORD_WIDTH = 64;
  localparam int STATE_WIDTH = 64;
  localparam int READY_QUEUE_DEPTH = 32;

  localparam int MIN_SF = 7;
  localparam int MAX_SF = 12;

endpackage
