// Ready-block queue: 32 entries kept in arrival order, oldest at entry 0.
// Completed blocks enter through a push register, up to four a cycle, behind the entries already
// held. The oldest entry whose context has no block in flight is offered for dispatch, and a pop
// closes its gap by moving every younger entry down one place. Each push uses an entry that the
// context engine reserved at the block's last grant, so the queue can not overflow.
module ready_queue
  import decoder_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [LANES-1:0]                    push_valid,
  input  logic [LANES-1:0][CONTEXT_WIDTH-1:0] push_context,
  input  logic [LANES-1:0]                    push_half,
  input  logic [LANES-1:0][3:0]               push_sf,
  input  logic [LANES-1:0][1:0]               push_rate,
  input  logic [LANES-1:0]                    push_header,

  input  logic                                reserve,
  output logic                                room,

  input  logic [LANES-1:0]                    slot_busy,
  input  logic [LANES-1:0][CONTEXT_WIDTH-1:0] slot_context,

  input  logic                                pop_enable,
  output logic                                pop_valid,
  output logic [CONTEXT_WIDTH-1:0]            pop_context,
  output logic                                pop_half,
  output logic [3:0]                          pop_sf,
  output logic [1:0]                          pop_rate,
  output logic                                pop_header
);

  localparam int DEPTH = READY_QUEUE_DEPTH;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  typedef struct packed {
    logic                     header;
    logic [1:0]               rate;
    logic [3:0]               sf;
    logic                     half;
    logic [CONTEXT_WIDTH-1:0] context_id;
  } entry_t;

  entry_t [LANES-1:0]        incoming;
  logic   [LANES-1:0]        incoming_valid;
  entry_t [DEPTH-1:0]        entries;
  entry_t [DEPTH-1:0]        entries_next;
  logic   [COUNT_WIDTH-1:0]  count;
  logic   [COUNT_WIDTH-1:0]  count_next;
  logic   [COUNT_WIDTH-1:0]  occupancy;
  logic   [2:0]              incoming_count;
  logic   [LANES-1:0][2:0]   rank;

  logic   [DEPTH-1:0]        in_flight;
  logic   [DEPTH-1:0]        eligible;
  logic   [DEPTH-1:0]        older_eligible;
  logic   [DEPTH-1:0]        selected;
  logic                      pop;
  entry_t                    popped;

  // Push register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      incoming_valid <= '0;
    end else begin
      incoming_valid <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (push_valid[l]) begin
        incoming[l] <= '{header: push_header[l], rate: push_rate[l], sf: push_sf[l], half: push_half[l],
                         context_id: push_context[l]};
      end
    end
  end

  // Entries in flight are passed over
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      in_flight[i] = 1'b0;
      for (int s = 0; s < LANES; s++) begin
        if (slot_busy[s] && slot_context[s] == entries[i].context_id) begin
          in_flight[i] = 1'b1;
        end
      end
      eligible[i] = COUNT_WIDTH'(i) < count && !in_flight[i];
    end
  end

  // Oldest eligible entry
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      older_eligible[i] = seen;
      seen = seen || eligible[i];
    end
  end

  assign selected = eligible & ~older_eligible;

  always_comb begin
    popped = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (selected[i]) begin
        popped = popped | entries[i];
      end
    end
  end

  assign pop_valid = |eligible;
  assign pop = pop_valid && pop_enable;
  assign pop_context = popped.context_id;
  assign pop_half = popped.half;
  assign pop_sf = popped.sf;
  assign pop_rate = popped.rate;
  assign pop_header = popped.header;

  // Push placement
  always_comb begin
    incoming_count = 3'd0;
    for (int l = 0; l < LANES; l++) begin
      rank[l] = incoming_count;
      incoming_count = incoming_count + 3'(incoming_valid[l]);
    end
  end

  // Pushes land behind the queued entries, one place lower when a pop closes a gap in the same cycle.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop && (older_eligible[i] || eligible[i]) && i + 1 < DEPTH) begin
        entries_next[i] = entries[i + 1];
      end else begin
        entries_next[i] = entries[i];
      end
      for (int l = 0; l < LANES; l++) begin
        if (incoming_valid[l] && COUNT_WIDTH'(i) + COUNT_WIDTH'(pop) == count + COUNT_WIDTH'(rank[l])) begin
          entries_next[i] = incoming[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    entries <= entries_next;
  end

  // Counts
  assign count_next = count + COUNT_WIDTH'(incoming_count) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      occupancy <= '0;
    end else begin
      count <= count_next;
      occupancy <= occupancy + COUNT_WIDTH'(reserve) - COUNT_WIDTH'(pop);
    end
  end

  assign room = occupancy < COUNT_WIDTH'(DEPTH);

`ifndef SYNTHESIS
  // Queue never overflows
  assert property (@(posedge clk) disable iff (!rst_n) count <= COUNT_WIDTH'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) occupancy <= COUNT_WIDTH'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) reserve |-> room);

  // Every push has its reserved entry
  assert property (@(posedge clk) disable iff (!rst_n)
    COUNT_WIDTH'(incoming_count) + count <= occupancy);

  // No dispatch of a context in flight, nor ahead of its older block
  for (genvar s = 0; s < LANES; s++) begin : g_in_flight_check
    assert property (@(posedge clk) disable iff (!rst_n)
      pop |-> !(slot_busy[s] && slot_context[s] == popped.context_id));
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_order_check
    assert property (@(posedge clk) disable iff (!rst_n)
      pop && COUNT_WIDTH'(i) < count && !older_eligible[i] && !eligible[i]
        |-> entries[i].context_id != popped.context_id);
  end
`endif

endmodule
