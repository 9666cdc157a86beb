// Block dispatch: one decoder slot per lane, from the pop of a queued block to its release.
// A pop loads the lowest free slot and reads the context's two state words through port A, after
// which the descriptor is offered on the lane's blk_ port. The slot then takes the lane's done
// beats, writes the returned state back through port B and stays in flight until that write and
// the block's end at the output merge have both been seen.
module block_dispatch
  import decoder_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                sweep_busy,

  input  logic                                pop_valid,
  output logic                                pop_enable,
  input  logic [CONTEXT_WIDTH-1:0]            pop_context,
  input  logic                                pop_half,
  input  logic [3:0]                          pop_sf,
  input  logic [1:0]                          pop_rate,
  input  logic                                pop_header,
  output logic [LANES-1:0]                    slot_busy,
  output logic [LANES-1:0][CONTEXT_WIDTH-1:0] slot_context,

  output logic [LANES-1:0]                    blk_valid,
  input  logic [LANES-1:0]                    blk_ready,
  output logic [LANES-1:0][CONTEXT_WIDTH-1:0] blk_context,
  output logic [LANES-1:0]                    blk_half,
  output logic [LANES-1:0][3:0]               blk_sf,
  output logic [LANES-1:0][1:0]               blk_rate,
  output logic [LANES-1:0]                    blk_header,
  output logic [LANES-1:0][STATE_WIDTH-1:0]   blk_state,

  input  logic [LANES-1:0]                    done_valid,
  output logic [LANES-1:0]                    done_ready,
  input  logic [LANES-1:0]                    done_block,
  input  logic [LANES-1:0][CONTEXT_WIDTH-1:0] done_context,
  input  logic [LANES-1:0]                    done_half,
  input  logic [LANES-1:0][STATE_WIDTH-1:0]   done_state,
  input  logic [LANES-1:0]                    merged_block_end,

  output logic [LANES-1:0]                    fetched_valid,
  output logic [LANES-1:0][CONTEXT_WIDTH-1:0] fetched_context,
  output logic [LANES-1:0]                    fetched_half,

  output logic                                state_read_valid,
  output logic [7:0]                          state_read_address,
  input  logic [31:0]                         state_read_data,
  output logic                                state_write_valid,
  output logic [7:0]                          state_write_address,
  output logic [31:0]                         state_write_data
);

  logic                      any_free;
  logic [1:0]                free_slot;
  logic                      pop;

  // State read sequence
  logic                      read_high;
  logic [CONTEXT_WIDTH-1:0]  read_context;
  logic [1:0]                read_slot;
  logic                      output_low;
  logic [1:0]                output_low_slot;
  logic                      capture_low;
  logic [1:0]                capture_low_slot;
  logic                      capture_high;
  logic [1:0]                capture_high_slot;

  // Slot state
  logic [LANES-1:0]          running;
  logic [LANES-1:0]          state_returned;
  logic [LANES-1:0]          write_low_pending;
  logic [LANES-1:0]          write_high_pending;
  logic [LANES-1:0]          end_seen;
  logic [LANES-1:0]          release_slot;
  logic [LANES-1:0]          done_beat;
  logic [LANES-1:0]          state_beat;

  // Write-back selection
  logic                      write_any;
  logic [1:0]                write_slot;
  logic                      write_high;

  // Slot choice
  always_comb begin
    any_free = 1'b0;
    free_slot = 2'd0;
    for (int s = LANES - 1; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        any_free = 1'b1;
        free_slot = 2'(s);
      end
    end
  end

  // A pop is taken at most every second cycle, since each one reads two words through port A. Pops of
  // one cycle therefore never need checking against each other.
  assign pop_enable = !sweep_busy && any_free && !read_high;
  assign pop = pop_valid && pop_enable;

  // State reads
  // A word is captured three cycles after its request, once it has passed the SRAM and the port A
  // data register.
  assign state_read_valid = pop || read_high;
  assign state_read_address = read_high ? {read_context, 1'b1} : {pop_context, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_high <= 1'b0;
      output_low <= 1'b0;
      capture_low <= 1'b0;
      capture_high <= 1'b0;
    end else begin
      read_high <= pop;
      output_low <= read_high;
      capture_low <= output_low;
      capture_high <= capture_low;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      read_context <= pop_context;
      read_slot <= free_slot;
    end
    output_low_slot <= read_slot;
    capture_low_slot <= output_low_slot;
    capture_high_slot <= capture_low_slot;
  end

  // Lane done beats
  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      done_beat[s] = done_valid[s] && done_ready[s];
      state_beat[s] = done_beat[s] && done_block[s];
      fetched_valid[s] = done_beat[s] && !done_block[s];
    end
  end

  assign fetched_context = done_context;
  assign fetched_half = done_half;

  // Write-back, lowest slot first
  always_comb begin
    write_any = 1'b0;
    write_slot = 2'd0;
    for (int s = LANES - 1; s >= 0; s--) begin
      if (write_low_pending[s] || write_high_pending[s]) begin
        write_any = 1'b1;
        write_slot = 2'(s);
      end
    end
    write_high = !write_low_pending[write_slot];
  end

  assign state_write_valid = write_any;
  assign state_write_address = {slot_context[write_slot], write_high};
  assign state_write_data = write_high ? blk_state[write_slot][63:32] : blk_state[write_slot][31:0];

  // Slot control
  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      release_slot[s] = slot_busy[s] && state_returned[s] && end_seen[s]
                        && !write_low_pending[s] && !write_high_pending[s];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
      blk_valid <= '0;
      running <= '0;
      done_ready <= '0;
      state_returned <= '0;
      write_low_pending <= '0;
      write_high_pending <= '0;
      end_seen <= '0;
    end else begin
      for (int s = 0; s < LANES; s++) begin
        if (pop && free_slot == 2'(s)) begin
          slot_busy[s] <= 1'b1;
        end else if (release_slot[s]) begin
          slot_busy[s] <= 1'b0;
        end

        if (capture_high && capture_high_slot == 2'(s)) begin
          blk_valid[s] <= 1'b1;
        end else if (blk_ready[s]) begin
          blk_valid[s] <= 1'b0;
        end

        if (blk_valid[s] && blk_ready[s]) begin
          running[s] <= 1'b1;
          done_ready[s] <= 1'b1;
        end else if (state_beat[s]) begin
          running[s] <= 1'b0;
          done_ready[s] <= 1'b0;
        end

        if (state_beat[s]) begin
          state_returned[s] <= 1'b1;
          write_low_pending[s] <= 1'b1;
          write_high_pending[s] <= 1'b1;
        end else begin
          if (release_slot[s]) begin
            state_returned[s] <= 1'b0;
          end
          if (write_any && write_slot == 2'(s) && !write_high) begin
            write_low_pending[s] <= 1'b0;
          end
          if (write_any && write_slot == 2'(s) && write_high) begin
            write_high_pending[s] <= 1'b0;
          end
        end

        if (release_slot[s]) begin
          end_seen[s] <= 1'b0;
        end else if (merged_block_end[s] && slot_busy[s]) begin
          end_seen[s] <= 1'b1;
        end
      end
    end
  end

  // Descriptors
  // The lane's port has a context register of its own, because slot_context fans out to every entry of the ready
  // queue.
  always_ff @(posedge clk) begin
    for (int s = 0; s < LANES; s++) begin
      if (pop && free_slot == 2'(s)) begin
        slot_context[s] <= pop_context;
        blk_context[s] <= pop_context;
        blk_half[s] <= pop_half;
        blk_sf[s] <= pop_sf;
        blk_rate[s] <= pop_rate;
        blk_header[s] <= pop_header;
      end
    end
  end

  // The state register of a slot also holds the returned state until it is written back, because
  // the lane's next block can not be dispatched before that write.
  always_ff @(posedge clk) begin
    for (int s = 0; s < LANES; s++) begin
      if (state_beat[s]) begin
        blk_state[s] <= done_state[s];
      end else begin
        if (capture_low && capture_low_slot == 2'(s)) begin
          blk_state[s][31:0] <= state_read_data;
        end
        if (capture_high && capture_high_slot == 2'(s)) begin
          blk_state[s][63:32] <= state_read_data;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // Slot protocol
  for (genvar s = 0; s < LANES; s++) begin : g_slot_check
    assert property (@(posedge clk) disable iff (!rst_n)
      done_beat[s] |-> slot_busy[s] && running[s] && done_context[s] == slot_context[s]);
    assert property (@(posedge clk) disable iff (!rst_n)
      merged_block_end[s] |-> slot_busy[s] && !end_seen[s]);
    assert property (@(posedge clk) disable iff (!rst_n)
      blk_valid[s] |-> slot_busy[s] && !running[s]);
    assert property (@(posedge clk) disable iff (!rst_n)
      state_beat[s] |-> !(capture_low && capture_low_slot == 2'(s))
                        && !(capture_high && capture_high_slot == 2'(s)));
  end

  assert property (@(posedge clk) disable iff (!rst_n) pop |-> !slot_busy[free_slot]);
  assert property (@(posedge clk) disable iff (!rst_n) state_write_valid |-> !sweep_busy);
`endif

endmodule
