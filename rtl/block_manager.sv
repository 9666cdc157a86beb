// Block manager: context engine, ready-block queue, dispatch and the context table ports.
// The engine grants the stations' reservations against each context's fill state, the queue takes
// every block whose last word has been written, and dispatch hands queued blocks with their decoder
// state to free lanes. The table is cleared after reset before any grant or dispatch.
module block_manager
  import decoder_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       res_valid,
  input  logic [3:0][6:0]  res_context,
  input  logic [3:0][3:0]  res_sf,
  input  logic [3:0][1:0]  res_rate,
  input  logic [3:0]       res_header,
  output logic [3:0]       grant_valid,
  output logic [3:0]       grant_half,
  output logic [3:0][2:0]  grant_column,
  output logic [3:0]       grant_discard,
  output logic [3:0]       grant_last,

  input  logic [3:0]       written_valid,
  input  logic [3:0][6:0]  written_context,
  input  logic [3:0]       written_half,
  input  logic [3:0]       written_last,
  input  logic [3:0][3:0]  written_sf,
  input  logic [3:0][1:0]  written_rate,
  input  logic [3:0]       written_header,

  output logic [3:0]       blk_valid,
  input  logic [3:0]       blk_ready,
  output logic [3:0][6:0]  blk_context,
  output logic [3:0]       blk_half,
  output logic [3:0][3:0]  blk_sf,
  output logic [3:0][1:0]  blk_rate,
  output logic [3:0]       blk_header,
  output logic [3:0][63:0] blk_state,

  input  logic [3:0]       done_valid,
  output logic [3:0]       done_ready,
  input  logic [3:0]       done_block,
  input  logic [3:0][6:0]  done_context,
  input  logic [3:0]       done_half,
  input  logic [3:0][63:0] done_state,

  input  logic [3:0]       merged_block_end,

  input  logic             table_read_valid,
  input  logic [7:0]       table_read_address,
  output logic             table_read_done,
  output logic [31:0]      table_read_data,
  output logic             sweep_busy,
  output logic             discard_event,

  output logic             ram_a_enable,
  output logic [7:0]       ram_a_address,
  input  logic [31:0]      ram_a_read_data,
  output logic             ram_b_enable,
  output logic [7:0]       ram_b_address,
  output logic [31:0]      ram_b_write_data
);

  logic                                queue_room;
  logic                                queue_reserve;
  logic [LANES-1:0]                    fetched_valid;
  logic [LANES-1:0][CONTEXT_WIDTH-1:0] fetched_context;
  logic [LANES-1:0]                    fetched_half;
  logic [LANES-1:0]                    slot_busy;
  logic [LANES-1:0][CONTEXT_WIDTH-1:0] slot_context;
  logic                                pop_valid;
  logic                                pop_enable;
  logic [CONTEXT_WIDTH-1:0]            pop_context;
  logic                                pop_half;
  logic [3:0]                          pop_sf;
  logic [1:0]                          pop_rate;
  logic                                pop_header;
  logic                                state_read_valid;
  logic [7:0]                          state_read_address;
  logic                                state_write_valid;
  logic [7:0]                          state_write_address;
  logic [31:0]                         state_write_data;
  logic [31:0]                         port_a_data;

  context_engine u_context_engine (
    .clk,
    .rst_n,
    .enable          (!sweep_busy),
    .res_valid,
    .res_context,
    .res_rate,
    .res_header,
    .grant_valid,
    .grant_half,
    .grant_column,
    .grant_discard,
    .grant_last,
    .discard_event,
    .written_valid,
    .written_context,
    .fetched_valid,
    .fetched_context,
    .fetched_half,
    .queue_room,
    .queue_reserve
  );

  ready_queue u_ready_queue (
    .clk,
    .rst_n,
    .push_valid      (written_valid & written_last),
    .push_context    (written_context),
    .push_half       (written_half),
    .push_sf         (written_sf),
    .push_rate       (written_rate),
    .push_header     (written_header),
    .reserve         (queue_reserve),
    .room            (queue_room),
    .slot_busy,
    .slot_context,
    .pop_enable,
    .pop_valid,
    .pop_context,
    .pop_half,
    .pop_sf,
    .pop_rate,
    .pop_header
  );

  block_dispatch u_block_dispatch (
    .clk,
    .rst_n,
    .sweep_busy,
    .pop_valid,
    .pop_enable,
    .pop_context,
    .pop_half,
    .pop_sf,
    .pop_rate,
    .pop_header,
    .slot_busy,
    .slot_context,
    .blk_valid,
    .blk_ready,
    .blk_context,
    .blk_half,
    .blk_sf,
    .blk_rate,
    .blk_header,
    .blk_state,
    .done_valid,
    .done_ready,
    .done_block,
    .done_context,
    .done_half,
    .done_state,
    .merged_block_end,
    .fetched_valid,
    .fetched_context,
    .fetched_half,
    .state_read_valid,
    .state_read_address,
    .state_read_data (port_a_data),
    .state_write_valid,
    .state_write_address,
    .state_write_data
  );

  manager_table_port u_table_port (
    .clk,
    .rst_n,
    .sweep_busy,
    .state_read_valid,
    .state_read_address,
    .state_write_valid,
    .state_write_address,
    .state_write_data,
    .table_read_valid,
    .table_read_address,
    .table_read_done,
    .table_read_data,
    .ram_a_enable,
    .ram_a_address,
    .ram_a_read_data,
    .port_a_data,
    .ram_b_enable,
    .ram_b_address,
    .ram_b_write_data
  );

endmodule
