// Context engine: per-context fill state and the reservation grants of the four bin stations.
// One reservation is picked a cycle, round robin over the stations, and registered. The next cycle
// looks up its context's fill state and registers it, and the cycle after applies the grant rules
// to that state and either grants (updating the context) or drops the attempt, so that the station
// is tried again.
module context_engine
  import decoder_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                enable,

  input  logic [LANES-1:0]                    res_valid,
  input  logic [LANES-1:0][CONTEXT_WIDTH-1:0] res_context,
  input  logic [LANES-1:0][1:0]               res_rate,
  input  logic [LANES-1:0]                    res_header,
  output logic [LANES-1:0]                    grant_valid,
  output logic [LANES-1:0]                    grant_half,
  output logic [LANES-1:0][2:0]               grant_column,
  output logic [LANES-1:0]                    grant_discard,
  output logic [LANES-1:0]                    grant_last,
  output logic                                discard_event,

  input  logic [LANES-1:0]                    written_valid,
  input  logic [LANES-1:0][CONTEXT_WIDTH-1:0] written_context,

  input  logic [LANES-1:0]                    fetched_valid,
  input  logic [LANES-1:0][CONTEXT_WIDTH-1:0] fetched_context,
  input  logic [LANES-1:0]                    fetched_half,

  input  logic                                queue_room,
  output logic                                queue_reserve
);

  // Per-context state
  logic [CONTEXTS-1:0]       fill_half;
  logic [CONTEXTS-1:0][2:0]  fill_column;
  logic [CONTEXTS-1:0]       fill_header;
  logic [CONTEXTS-1:0]       awaiting_header;
  logic [CONTEXTS-1:0]       write_pending;
  logic [CONTEXTS-1:0][1:0]  half_busy;

  // Pick stage
  logic                      enabled;
  logic [1:0]                pointer;
  logic [LANES-1:0]          station_taken;
  logic [LANES-1:0]          candidates;
  logic                      pick_valid;
  logic [1:0]                pick;
  logic [CONTEXT_WIDTH-1:0]  pick_context;

  // Lookup stage
  logic                      lookup_valid;
  logic [1:0]                lookup_station;
  logic [CONTEXT_WIDTH-1:0]  lookup_context;
  logic [1:0]                lookup_rate;
  logic                      lookup_header;

  // Decision stage
  logic                      stage_valid;
  logic [1:0]                stage_station;
  logic [CONTEXT_WIDTH-1:0]  stage_context;
  logic [1:0]                stage_rate;
  logic                      stage_header;
  logic                      seen_fill_half;
  logic [2:0]                seen_fill_column;
  logic                      seen_fill_header;
  logic                      seen_awaiting_header;
  logic                      seen_write_pending;
  logic [1:0]                seen_half_busy;

  logic                      rule_await;
  logic                      rule_restart;
  logic                      rule_abandon;
  logic [2:0]                column;
  logic [2:0]                last_column;
  logic                      last;
  logic                      takes_column;
  logic                      allowed;
  logic                      commit;
  logic                      discard;
  logic                      update;
  logic [CONTEXTS-1:0]       update_hit;
  logic [CONTEXTS-1:0]       written_hit;
  logic [CONTEXTS-1:0][1:0]  fetched_hit;
  logic [2:0]                next_column;
  logic                      next_half;

  // The enable is registered here so that the widely loaded sweep_busy net stays off the pick.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
    end else begin
      enabled <= enable;
    end
  end

  // A station stays masked while its request is in the lookup or decision stage and while its grant
  // pulse is out, because the station drops res_valid only in the cycle after the pulse.
  always_comb begin
    station_taken = grant_valid;
    if (lookup_valid) begin
      station_taken[lookup_station] = 1'b1;
    end
    if (stage_valid) begin
      station_taken[stage_station] = 1'b1;
    end
    candidates = res_valid & ~station_taken & {LANES{enabled}};
  end

  always_comb begin
    pick_valid = 1'b0;
    pick = pointer;
    for (int k = 0; k < LANES; k++) begin
      if (!pick_valid && candidates[2'(pointer + 2'(k))]) begin
        pick_valid = 1'b1;
        pick = 2'(pointer + 2'(k));
      end
    end
  end

  assign pick_context = res_context[pick];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= 2'd0;
      lookup_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      lookup_valid <= pick_valid;
      stage_valid <= lookup_valid;
      if (pick_valid) begin
        pointer <= 2'(pick + 2'd1);
      end
    end
  end

  // Pick register
  always_ff @(posedge clk) begin
    if (pick_valid) begin
      lookup_station <= pick;
      lookup_context <= pick_context;
      lookup_rate <= res_rate[pick];
      lookup_header <= res_header[pick];
    end
  end

  // Lookup register
  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      stage_station <= lookup_station;
      stage_context <= lookup_context;
      stage_rate <= lookup_rate;
      stage_header <= lookup_header;
      seen_fill_half <= fill_half[lookup_context];
      seen_fill_column <= fill_column[lookup_context];
      seen_fill_header <= fill_header[lookup_context];
      seen_awaiting_header <= awaiting_header[lookup_context];
      seen_write_pending <= write_pending[lookup_context];
      seen_half_busy <= half_busy[lookup_context];
    end
  end

  // Grant rules
  // The registered state can only be stale towards busy: write_pending and half_busy are set by this
  // context's own grants, and its next request can not be picked before the previous grant lands, so
  // it is never in the pipeline beside it.
  assign rule_await = seen_awaiting_header && !stage_header;
  assign rule_restart = stage_header && (!seen_fill_header || seen_fill_column == 3'd0);
  assign rule_abandon = !stage_header && !seen_awaiting_header && seen_fill_header && seen_fill_column != 3'd0;
  assign takes_column = !rule_await && !rule_abandon;
  assign column = rule_restart ? 3'd0 : seen_fill_column;
  assign last_column = stage_header ? 3'd7 : 3'(3'd4 + 3'(stage_rate));
  assign last = takes_column && column == last_column;

  // A restart over a partial payload block reuses that block's half, which is busy but its own.
  always_comb begin
    if (rule_await) begin
      allowed = 1'b1;
    end else if (rule_abandon) begin
      allowed = !seen_write_pending;
    end else begin
      allowed = !seen_write_pending
                && (seen_fill_column != 3'd0 || !seen_half_busy[seen_fill_half])
                && (!last || queue_room);
    end
  end

  assign commit = stage_valid && enabled && allowed;
  assign discard = !takes_column;
  assign update = commit && !rule_await;
  assign queue_reserve = commit && last;
  assign next_column = (rule_abandon || last) ? 3'd0 : 3'(column + 3'd1);
  assign next_half = seen_fill_half ^ last;

  // Context hits
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      update_hit[c] = update && stage_context == CONTEXT_WIDTH'(c);
      written_hit[c] = 1'b0;
      fetched_hit[c] = 2'b00;
      for (int l = 0; l < LANES; l++) begin
        if (written_valid[l] && written_context[l] == CONTEXT_WIDTH'(c)) begin
          written_hit[c] = 1'b1;
        end
        if (fetched_valid[l] && fetched_context[l] == CONTEXT_WIDTH'(c)) begin
          fetched_hit[c][fetched_half[l]] = 1'b1;
        end
      end
    end
  end

  // Context state update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_half <= '0;
      fill_column <= '0;
      fill_header <= '0;
      awaiting_header <= '1;
      write_pending <= '0;
      half_busy <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (update_hit[c]) begin
          fill_half[c] <= next_half;
          fill_column[c] <= next_column;
          awaiting_header[c] <= rule_abandon;
          if (takes_column) begin
            fill_header[c] <= stage_header;
          end
        end

        write_pending[c] <= (write_pending[c] && !written_hit[c]) || (update_hit[c] && takes_column);

        for (int h = 0; h < 2; h++) begin
          if (update_hit[c] && seen_fill_half == 1'(h) && takes_column && column == 3'd0) begin
            half_busy[c][h] <= 1'b1;
          end else if (fetched_hit[c][h] || (update_hit[c] && seen_fill_half == 1'(h) && rule_abandon)) begin
            half_busy[c][h] <= 1'b0;
          end
        end
      end
    end
  end

  // Grant outputs
  // The fields are shared by the four stations, since only one of them gets a pulse in a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= '0;
      discard_event <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        grant_valid[l] <= commit && stage_station == 2'(l);
      end
      discard_event <= commit && discard;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      grant_half <= {LANES{seen_fill_half}};
      grant_column <= {LANES{column}};
      grant_discard <= {LANES{discard}};
      grant_last <= {LANES{last}};
    end
  end

`ifndef SYNTHESIS
  // One reservation per context at a time
  for (genvar l = 0; l < LANES; l++) begin : g_reservation_check
    for (genvar m = l + 1; m < LANES; m++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n)
        !(res_valid[l] && !grant_valid[l] && res_valid[m] && !grant_valid[m]
          && res_context[l] == res_context[m]));
    end
  end

  // Lookup never overtakes a grant of the same context
  assert property (@(posedge clk) disable iff (!rst_n)
    lookup_valid && stage_valid |-> lookup_context != stage_context);
  assert property (@(posedge clk) disable iff (!rst_n)
    pick_valid && lookup_valid |-> pick_context != lookup_context);
  assert property (@(posedge clk) disable iff (!rst_n)
    pick_valid && stage_valid |-> pick_context != stage_context);

  // No grant over a pending write
  assert property (@(posedge clk) disable iff (!rst_n)
    update |-> !write_pending[stage_context]);

  // The registered half state is never free where the context's state is busy
  assert property (@(posedge clk) disable iff (!rst_n)
    update && takes_column && column == 3'd0 && seen_fill_column == 3'd0
      |-> !half_busy[stage_context][seen_fill_half]);

  // Writes and fetches only of pending words and busy halves, never beside a grant of their context
  for (genvar l = 0; l < LANES; l++) begin : g_event_check
    assert property (@(posedge clk) disable iff (!rst_n)
      written_valid[l] |-> write_pending[written_context[l]]);
    assert property (@(posedge clk) disable iff (!rst_n)
      written_valid[l] |-> !(update && takes_column && written_context[l] == stage_context));
    for (genvar m = l + 1; m < LANES; m++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n)
        written_valid[l] && written_valid[m] |-> written_context[l] != written_context[m]);
    end
    assert property (@(posedge clk) disable iff (!rst_n)
      fetched_valid[l] |-> half_busy[fetched_context[l]][fetched_half[l]]);
    assert property (@(posedge clk) disable iff (!rst_n)
      fetched_valid[l] && update && fetched_context[l] == stage_context
        |-> fetched_half[l] != seen_fill_half);
  end
`endif

endmodule
