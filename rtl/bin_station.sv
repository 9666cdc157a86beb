// Bin station at the west edge, one for each bin port.
// It counts the beats of each symbol, drops beats outside a symbol with a legal tag and sends the tag to the
// context engine as a reservation on the first beat. The last beat is held at the port until the grant has come,
// so that grants follow symbol order. Each grant goes into the lane's grant queue, and kept beats go on to the lane.
module bin_station
  import decoder_pkg::*;
#(
  parameter int BINS_PER_CYCLE = decoder_pkg::BINS_PER_CYCLE
)(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           sweep_busy,

  input  logic                           bin_valid,
  output logic                           bin_ready,
  input  logic [16*BINS_PER_CYCLE-1:0]   bin_magnitude,
  input  logic                           bin_first,
  input  logic [6:0]                     bin_context,
  input  logic [3:0]                     bin_sf,
  input  logic [1:0]                     bin_rate,
  input  logic                           bin_header,

  output logic                           res_valid,
  output logic [6:0]                     res_context,
  output logic [3:0]                     res_sf,
  output logic [1:0]                     res_rate,
  output logic                           res_header,
  input  logic                           grant_valid,
  input  logic                           grant_half,
  input  logic [2:0]                     grant_column,
  input  logic                           grant_discard,
  input  logic                           grant_last,

  input  logic                           grant_queue_space,
  output logic                           push_valid,
  output logic [6:0]                     push_context,
  output logic                           push_half,
  output logic [2:0]                     push_column,
  output logic                           push_discard,
  output logic                           push_last,
  output logic [3:0]                     push_sf,
  output logic [1:0]                     push_rate,
  output logic                           push_header,

  output logic                           lane_valid,
  input  logic                           lane_ready,
  output logic [16*BINS_PER_CYCLE-1:0]   lane_magnitude,
  output logic                           lane_first,
  output logic [3:0]                     lane_sf,
  output logic                           lane_header,

  output logic                           illegal_event
);

  localparam int BEAT_BITS = 16 * BINS_PER_CYCLE;
  localparam int SHIFT = $clog2(BINS_PER_CYCLE);

  // Beat counting on the port
  logic        in_symbol;
  logic        at_last;
  logic        granted;
  logic [11:0] beats_left;
  logic        accept;
  logic        legal;
  logic        starts;
  logic        continues;
  logic        ends;

  assign accept = bin_valid && bin_ready;
  assign legal = bin_sf >= 4'(MIN_SF) && bin_sf <= 4'(MAX_SF);
  assign starts = accept && !in_symbol && bin_first && legal;
  assign continues = accept && in_symbol;
  assign ends = continues && at_last;

  // Next symbol state
  logic in_symbol_next;
  logic at_last_next;
  logic granted_next;

  always_comb begin
    in_symbol_next = in_symbol;
    at_last_next = at_last;
    granted_next = granted || grant_valid;
    if (starts) begin
      in_symbol_next = 1'b1;
      at_last_next = 1'b0;
      granted_next = 1'b0;
    end else if (ends) begin
      in_symbol_next = 1'b0;
      at_last_next = 1'b0;
    end else if (continues) begin
      at_last_next = beats_left == 12'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_symbol <= 1'b0;
      at_last <= 1'b0;
      granted <= 1'b0;
      illegal_event <= 1'b0;
    end else begin
      in_symbol <= in_symbol_next;
      at_last <= at_last_next;
      granted <= granted_next;
      illegal_event <= accept && !in_symbol && bin_first && !legal;
    end
  end

  always_ff @(posedge clk) begin
    if (starts) begin
      beats_left <= 12'(((13'd1 << bin_sf) >> SHIFT) - 13'd1);
    end else if (continues) begin
      beats_left <= beats_left - 12'd1;
    end
  end

  // Reservation
  // It is raised only while the grant queue has room, so the grant can always be pushed.
  logic reservation_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reservation_waiting <= 1'b0;
      res_valid <= 1'b0;
    end else if (starts) begin
      reservation_waiting <= 1'b1;
    end else if (reservation_waiting && grant_queue_space) begin
      reservation_waiting <= 1'b0;
      res_valid <= 1'b1;
    end else if (grant_valid) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (starts) begin
      res_context <= bin_context;
      res_sf <= bin_sf;
      res_rate <= bin_rate;
      res_header <= bin_header;
    end
  end

  // Grant into the lane's grant queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      push_context <= res_context;
      push_half <= grant_half;
      push_column <= grant_column;
      push_discard <= grant_discard;
      push_last <= grant_last;
      push_sf <= res_sf;
      push_rate <= res_rate;
      push_header <= res_header;
    end
  end

  // Lane side
  // The two-entry buffer keeps the lane's ready off the beat registers' enables.
  logic keep;
  logic lane_room_next;

  assign keep = starts || continues;

  skid_buffer #(
    .WIDTH (BEAT_BITS + 6)
  ) u_lane_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (keep),
    .in_ready      (),
    .in_ready_next (lane_room_next),
    .in_data       ({bin_magnitude, starts, bin_sf, bin_header}),
    .out_valid     (lane_valid),
    .out_ready     (lane_ready),
    .out_data      ({lane_magnitude, lane_first, lane_sf, lane_header})
  );

  // Port ready
  // It stays low for the last beat until the grant has come, so a context's next symbol cannot overtake it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_ready <= 1'b0;
    end else begin
      bin_ready <= !sweep_busy && lane_room_next && !(in_symbol_next && at_last_next && !granted_next);
    end
  end

endmodule
