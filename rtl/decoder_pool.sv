// Top of the decoder pool: four lanes, the crossbar to eight banks, the block manager, the output merge and the
// register port, wired together with the resets and the bin stations.
module decoder_pool
  import decoder_pkg::*;
#(
  parameter int BINS_PER_CYCLE = decoder_pkg::BINS_PER_CYCLE
)(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         reg_clk,
  input  logic                         reg_rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [19:0]                  scan_in,
  output logic [19:0]                  scan_out,

  input  logic                         bin0_valid,
  output logic                         bin0_ready,
  input  logic [16*BINS_PER_CYCLE-1:0] bin0_magnitude,
  input  logic                         bin0_first,
  input  logic [6:0]                   bin0_context,
  input  logic [3:0]                   bin0_sf,
  input  logic [1:0]                   bin0_rate,
  input  logic                         bin0_header,
  input  logic                         bin1_valid,
  output logic                         bin1_ready,
  input  logic [16*BINS_PER_CYCLE-1:0] bin1_magnitude,
  input  logic                         bin1_first,
  input  logic [6:0]                   bin1_context,
  input  logic [3:0]                   bin1_sf,
  input  logic [1:0]                   bin1_rate,
  input  logic                         bin1_header,
  input  logic                         bin2_valid,
  output logic                         bin2_ready,
  input  logic [16*BINS_PER_CYCLE-1:0] bin2_magnitude,
  input  logic                         bin2_first,
  input  logic [6:0]                   bin2_context,
  input  logic [3:0]                   bin2_sf,
  input  logic [1:0]                   bin2_rate,
  input  logic                         bin2_header,
  input  logic                         bin3_valid,
  output logic                         bin3_ready,
  input  logic [16*BINS_PER_CYCLE-1:0] bin3_magnitude,
  input  logic                         bin3_first,
  input  logic [6:0]                   bin3_context,
  input  logic [3:0]                   bin3_sf,
  input  logic [1:0]                   bin3_rate,
  input  logic                         bin3_header,

  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [31:0]                  out_data,
  output logic [6:0]                   out_context,
  output logic                         out_last,
  output logic                         out_crc_ok,

  input  logic                         reg_req,
  input  logic                         reg_write,
  input  logic [7:0]                   reg_address,
  input  logic [31:0]                  reg_write_data,
  output logic                         reg_ack,
  output logic [31:0]                  reg_read_data
);

  localparam int BEAT_BITS = 16 * BINS_PER_CYCLE;

  // The chains are stitched in the layout
  assign scan_out = '0;

  // Resets
  logic       rst_sync_n;
  logic       reg_rst_sync_n;
  logic [3:0] lane_rst_n;

  reset_synchronizer u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  reset_synchronizer u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_sync_n)
  );

  // Reset station flops
  // Each lane gets its reset from a register of its own, so it sees a synchronous reset from nearby.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      lane_rst_n <= '0;
    end else begin
      lane_rst_n <= '1;
    end
  end

  // Bin ports as arrays
  logic [3:0]                port_valid;
  logic [3:0]                port_ready;
  logic [3:0][BEAT_BITS-1:0] port_magnitude;
  logic [3:0]                port_first;
  logic [3:0][6:0]           port_context;
  logic [3:0][3:0]           port_sf;
  logic [3:0][1:0]           port_rate;
  logic [3:0]                port_header;

  assign port_valid = {bin3_valid, bin2_valid, bin1_valid, bin0_valid};
  assign port_magnitude = {bin3_magnitude, bin2_magnitude, bin1_magnitude, bin0_magnitude};
  assign port_first = {bin3_first, bin2_first, bin1_first, bin0_first};
  assign port_context = {bin3_context, bin2_context, bin1_context, bin0_context};
  assign port_sf = {bin3_sf, bin2_sf, bin1_sf, bin0_sf};
  assign port_rate = {bin3_rate, bin2_rate, bin1_rate, bin0_rate};
  assign port_header = {bin3_header, bin2_header, bin1_header, bin0_header};
  assign {bin3_ready, bin2_ready, bin1_ready, bin0_ready} = port_ready;

  // Block manager interface
  logic [3:0]       res_valid;
  logic [3:0][6:0]  res_context;
  logic [3:0][3:0]  res_sf;
  logic [3:0][1:0]  res_rate;
  logic [3:0]       res_header;
  logic [3:0]       grant_valid;
  logic [3:0]       grant_half;
  logic [3:0][2:0]  grant_column;
  logic [3:0]       grant_discard;
  logic [3:0]       grant_last;
  logic [3:0]       written_valid;
  logic [3:0][6:0]  written_context;
  logic [3:0]       written_half;
  logic [3:0]       written_last;
  logic [3:0][3:0]  written_sf;
  logic [3:0][1:0]  written_rate;
  logic [3:0]       written_header;
  logic [3:0]       blk_valid;
  logic [3:0]       blk_ready;
  logic [3:0][6:0]  blk_context;
  logic [3:0]       blk_half;
  logic [3:0][3:0]  blk_sf;
  logic [3:0][1:0]  blk_rate;
  logic [3:0]       blk_header;
  logic [3:0][63:0] blk_state;
  logic [3:0]       done_valid;
  logic [3:0]       done_ready;
  logic [3:0]       done_block;
  logic [3:0][6:0]  done_context;
  logic [3:0]       done_half;
  logic [3:0][63:0] done_state;
  logic [3:0]       merged_block_end;
  logic             table_read_valid;
  logic [7:0]       table_read_address;
  logic             table_read_done;
  logic [31:0]      table_read_data;
  logic             sweep_busy;
  logic             discard_event;
  logic             ram_a_enable;
  logic [7:0]       ram_a_address;
  logic [31:0]      ram_a_read_data;
  logic             ram_b_enable;
  logic [7:0]       ram_b_address;
  logic [31:0]      ram_b_write_data;

  // Lane interface
  logic [3:0]                lane_bin_valid;
  logic [3:0]                lane_bin_ready;
  logic [3:0][BEAT_BITS-1:0] lane_bin_magnitude;
  logic [3:0]                lane_bin_first;
  logic [3:0][3:0]           lane_bin_sf;
  logic [3:0]                lane_bin_header;
  logic [3:0]                wr_valid;
  logic [3:0]                wr_ready;
  logic [3:0][63:0]          wr_data;
  logic [3:0]                rd_valid;
  logic [3:0]                rd_ready;
  logic [3:0][2:0]           rd_bank;
  logic [3:0][7:0]           rd_row;
  logic [3:0]                rd_data_valid;
  logic [3:0][63:0]          rd_data;
  logic [3:0]                lane_done_valid;
  logic [3:0]                lane_done_ready;
  logic [3:0]                lane_done_block;
  logic [3:0][6:0]           lane_done_context;
  logic [3:0]                lane_done_half;
  logic [3:0][63:0]          lane_done_state;
  logic [3:0]                pkt_valid;
  logic [3:0]                pkt_ready;
  logic [3:0][31:0]          pkt_data;
  logic [3:0][6:0]           pkt_context;
  logic [3:0]                pkt_word;
  logic [3:0]                pkt_last;
  logic [3:0]                pkt_crc_ok;
  logic [3:0]                pkt_block_end;

  // Crossbar
  logic [3:0]       grant_queue_space;
  logic [3:0]       push_valid;
  logic [3:0][6:0]  push_context;
  logic [3:0]       push_half;
  logic [3:0][2:0]  push_column;
  logic [3:0]       push_discard;
  logic [3:0]       push_last;
  logic [3:0][3:0]  push_sf;
  logic [3:0][1:0]  push_rate;
  logic [3:0]       push_header;
  logic [3:0]       write_valid;
  logic [3:0][2:0]  write_bank;
  logic [3:0][7:0]  write_row;
  logic [3:0][63:0] write_data;
  logic [3:0]       write_offer;
  logic [3:0]       write_taken;
  logic [3:0][7:0]  read_request;
  logic [3:0][7:0]  read_row;
  logic [3:0]       read_taken;
  logic [7:0][3:0]  bank_read_request;
  logic [7:0][3:0]  bank_write_request;
  logic [7:0][3:0]  bank_read_taken;
  logic [7:0][3:0]  bank_write_taken;
  logic [7:0]       bank_enable;
  logic [7:0]       bank_write;
  logic [7:0][7:0]  bank_address;
  logic [63:0]      bank_write_data;
  logic [7:0][63:0] bank_read_data;
  logic [7:0][3:0]  return_lanes;
  logic [7:0][63:0] return_data;

  // Counter events
  logic [3:0] illegal_events;
  logic       packet_good_event;
  logic       packet_failed_event;

  // Bin stations, with one more register stage on the east lanes
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic                 station_valid;
    logic                 station_ready;
    logic [BEAT_BITS-1:0] station_magnitude;
    logic                 station_first;
    logic [3:0]           station_sf;
    logic                 station_header;

    bin_station #(
      .BINS_PER_CYCLE (BINS_PER_CYCLE)
    ) u_station (
      .clk               (clk),
      .rst_n             (rst_sync_n),
      .sweep_busy        (sweep_busy),
      .bin_valid         (port_valid[l]),
      .bin_ready         (port_ready[l]),
      .bin_magnitude     (port_magnitude[l]),
      .bin_first         (port_first[l]),
      .bin_context       (port_context[l]),
      .bin_sf            (port_sf[l]),
      .bin_rate          (port_rate[l]),
      .bin_header        (port_header[l]),
      .res_valid         (res_valid[l]),
      .res_context       (res_context[l]),
      .res_sf            (res_sf[l]),
      .res_rate          (res_rate[l]),
      .res_header        (res_header[l]),
      .grant_valid       (grant_valid[l]),
      .grant_half        (grant_half[l]),
      .grant_column      (grant_column[l]),
      .grant_discard     (grant_discard[l]),
      .grant_last        (grant_last[l]),
      .grant_queue_space (grant_queue_space[l]),
      .push_valid        (push_valid[l]),
      .push_context      (push_context[l]),
      .push_half         (push_half[l]),
      .push_column       (push_column[l]),
      .push_discard      (push_discard[l]),
      .push_last         (push_last[l]),
      .push_sf           (push_sf[l]),
      .push_rate         (push_rate[l]),
      .push_header       (push_header[l]),
      .lane_valid        (station_valid),
      .lane_ready        (station_ready),
      .lane_magnitude    (station_magnitude),
      .lane_first        (station_first),
      .lane_sf           (station_sf),
      .lane_header       (station_header),
      .illegal_event     (illegal_events[l])
    );

    if (l >= 2) begin : g_east
      bin_skid_station #(
        .BINS_PER_CYCLE (BINS_PER_CYCLE)
      ) u_skid_station (
        .clk           (clk),
        .rst_n         (rst_sync_n),
        .in_valid      (station_valid),
        .in_ready      (station_ready),
        .in_magnitude  (station_magnitude),
        .in_first      (station_first),
        .in_sf         (station_sf),
        .in_header     (station_header),
        .out_valid     (lane_bin_valid[l]),
        .out_ready     (lane_bin_ready[l]),
        .out_magnitude (lane_bin_magnitude[l]),
        .out_first     (lane_bin_first[l]),
        .out_sf        (lane_bin_sf[l]),
        .out_header    (lane_bin_header[l])
      );
    end else begin : g_west
      assign lane_bin_valid[l] = station_valid;
      assign station_ready = lane_bin_ready[l];
      assign lane_bin_magnitude[l] = station_magnitude;
      assign lane_bin_first[l] = station_first;
      assign lane_bin_sf[l] = station_sf;
      assign lane_bin_header[l] = station_header;
    end

    // Crossbar ingress
    crossbar_ingress u_ingress (
      .clk               (clk),
      .rst_n             (rst_sync_n),
      .push_valid        (push_valid[l]),
      .push_context      (push_context[l]),
      .push_half         (push_half[l]),
      .push_column       (push_column[l]),
      .push_discard      (push_discard[l]),
      .push_last         (push_last[l]),
      .push_sf           (push_sf[l]),
      .push_rate         (push_rate[l]),
      .push_header       (push_header[l]),
      .grant_queue_space (grant_queue_space[l]),
      .wr_valid          (wr_valid[l]),
      .wr_ready          (wr_ready[l]),
      .wr_data           (wr_data[l]),
      .rd_valid          (rd_valid[l]),
      .rd_ready          (rd_ready[l]),
      .rd_bank           (rd_bank[l]),
      .rd_row            (rd_row[l]),
      .write_valid       (write_valid[l]),
      .write_bank        (write_bank[l]),
      .write_row         (write_row[l]),
      .write_data        (write_data[l]),
      .write_taken       (write_taken[l]),
      .read_request      (read_request[l]),
      .read_row          (read_row[l]),
      .read_taken        (read_taken[l]),
      .written_valid     (written_valid[l]),
      .written_context   (written_context[l]),
      .written_half      (written_half[l]),
      .written_last      (written_last[l]),
      .written_sf        (written_sf[l]),
      .written_rate      (written_rate[l]),
      .written_header    (written_header[l])
    );

    // Return register
    read_return #(
      .LANE (l)
    ) u_return (
      .clk           (clk),
      .rst_n         (rst_sync_n),
      .return_lanes  (return_lanes),
      .return_data   (return_data),
      .rd_data_valid (rd_data_valid[l]),
      .rd_data       (rd_data[l])
    );

    // Done beats registered once before the block manager
    port_register #(
      .WIDTH (73)
    ) u_done_stage (
      .clk       (clk),
      .rst_n     (rst_sync_n),
      .in_valid  (lane_done_valid[l]),
      .in_ready  (lane_done_ready[l]),
      .in_data   ({lane_done_block[l], lane_done_context[l], lane_done_half[l], lane_done_state[l]}),
      .out_valid (done_valid[l]),
      .out_ready (done_ready[l]),
      .out_data  ({done_block[l], done_context[l], done_half[l], done_state[l]})
    );
  end

  // Requests by bank, and what each bank took by lane
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int l = 0; l < 4; l++) begin
        bank_read_request[b][l] = read_request[l][b];
        bank_write_request[b][l] = write_offer[l] && write_valid[l] && write_bank[l] == 3'(b);
      end
    end
  end

  always_comb begin
    read_taken = '0;
    write_taken = '0;
    for (int b = 0; b < 8; b++) begin
      read_taken |= bank_read_taken[b];
      write_taken |= bank_write_taken[b];
    end
  end

  // Shared write path
  write_select u_write_select (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .write_taken     (write_taken),
    .write_offer     (write_offer),
    .bank_write_data (bank_write_data)
  );

  // Bank arbiters
  for (genvar b = 0; b < 8; b++) begin : g_bank
    bank_arbiter u_arbiter (
      .clk             (clk),
      .rst_n           (rst_sync_n),
      .read_request    (bank_read_request[b]),
      .read_row        (read_row),
      .write_request   (bank_write_request[b]),
      .write_row       (write_row),
      .read_taken      (bank_read_taken[b]),
      .write_taken     (bank_write_taken[b]),
      .bank_enable     (bank_enable[b]),
      .bank_write      (bank_write[b]),
      .bank_address    (bank_address[b]),
      .bank_read_data  (bank_read_data[b]),
      .return_lanes    (return_lanes[b]),
      .return_data     (return_data[b])
    );
  end

  // Banks
  bank_ram u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[0])
  );

  bank_ram u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[1])
  );

  bank_ram u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[2])
  );

  bank_ram u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[3])
  );

  bank_ram u_bank4 (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[4])
  );

  bank_ram u_bank5 (
    .clk        (clk),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[5])
  );

  bank_ram u_bank6 (
    .clk        (clk),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[6])
  );

  bank_ram u_bank7 (
    .clk        (clk),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[7])
  );


  // Lanes
  decoder_lane u_lane0 (
    .clk           (clk),
    .rst_n         (lane_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (),
    .bin_valid     (lane_bin_valid[0]),
    .bin_ready     (lane_bin_ready[0]),
    .bin_magnitude (lane_bin_magnitude[0]),
    .bin_first     (lane_bin_first[0]),
    .bin_sf        (lane_bin_sf[0]),
    .bin_header    (lane_bin_header[0]),
    .wr_valid      (wr_valid[0]),
    .wr_ready      (wr_ready[0]),
    .wr_data       (wr_data[0]),
    .blk_valid     (blk_valid[0]),
    .blk_ready     (blk_ready[0]),
    .blk_context   (blk_context[0]),
    .blk_half      (blk_half[0]),
    .blk_sf        (blk_sf[0]),
    .blk_rate      (blk_rate[0]),
    .blk_header    (blk_header[0]),
    .blk_state     (blk_state[0]),
    .rd_valid      (rd_valid[0]),
    .rd_ready      (rd_ready[0]),
    .rd_bank       (rd_bank[0]),
    .rd_row        (rd_row[0]),
    .rd_data_valid (rd_data_valid[0]),
    .rd_data       (rd_data[0]),
    .done_valid    (lane_done_valid[0]),
    .done_ready    (lane_done_ready[0]),
    .done_block    (lane_done_block[0]),
    .done_context  (lane_done_context[0]),
    .done_half     (lane_done_half[0]),
    .done_state    (lane_done_state[0]),
    .pkt_valid     (pkt_valid[0]),
    .pkt_ready     (pkt_ready[0]),
    .pkt_data      (pkt_data[0]),
    .pkt_context   (pkt_context[0]),
    .pkt_word      (pkt_word[0]),
    .pkt_last      (pkt_last[0]),
    .pkt_crc_ok    (pkt_crc_ok[0]),
    .pkt_block_end (pkt_block_end[0])
  );

  decoder_lane u_lane1 (
    .clk           (clk),
    .rst_n         (lane_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (),
    .bin_valid     (lane_bin_valid[1]),
    .bin_ready     (lane_bin_ready[1]),
    .bin_magnitude (lane_bin_magnitude[1]),
    .bin_first     (lane_bin_first[1]),
    .bin_sf        (lane_bin_sf[1]),
    .bin_header    (lane_bin_header[1]),
    .wr_valid      (wr_valid[1]),
    .wr_ready      (wr_ready[1]),
    .wr_data       (wr_data[1]),
    .blk_valid     (blk_valid[1]),
    .blk_ready     (blk_ready[1]),
    .blk_context   (blk_context[1]),
    .blk_half      (blk_half[1]),
    .blk_sf        (blk_sf[1]),
    .blk_rate      (blk_rate[1]),
    .blk_header    (blk_header[1]),
    .blk_state     (blk_state[1]),
    .rd_valid      (rd_valid[1]),
    .rd_ready      (rd_ready[1]),
    .rd_bank       (rd_bank[1]),
    .rd_row        (rd_row[1]),
    .rd_data_valid (rd_data_valid[1]),
    .rd_data       (rd_data[1]),
    .done_valid    (lane_done_valid[1]),
    .done_ready    (lane_done_ready[1]),
    .done_block    (lane_done_block[1]),
    .done_context  (lane_done_context[1]),
    .done_half     (lane_done_half[1]),
    .done_state    (lane_done_state[1]),
    .pkt_valid     (pkt_valid[1]),
    .pkt_ready     (pkt_ready[1]),
    .pkt_data      (pkt_data[1]),
    .pkt_context   (pkt_context[1]),
    .pkt_word      (pkt_word[1]),
    .pkt_last      (pkt_last[1]),
    .pkt_crc_ok    (pkt_crc_ok[1]),
    .pkt_block_end (pkt_block_end[1])
  );

  decoder_lane u_lane2 (
    .clk           (clk),
    .rst_n         (lane_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (),
    .bin_valid     (lane_bin_valid[2]),
    .bin_ready     (lane_bin_ready[2]),
    .bin_magnitude (lane_bin_magnitude[2]),
    .bin_first     (lane_bin_first[2]),
    .bin_sf        (lane_bin_sf[2]),
    .bin_header    (lane_bin_header[2]),
    .wr_valid      (wr_valid[2]),
    .wr_ready      (wr_ready[2]),
    .wr_data       (wr_data[2]),
    .blk_valid     (blk_valid[2]),
    .blk_ready     (blk_ready[2]),
    .blk_context   (blk_context[2]),
    .blk_half      (blk_half[2]),
    .blk_sf        (blk_sf[2]),
    .blk_rate      (blk_rate[2]),
    .blk_header    (blk_header[2]),
    .blk_state     (blk_state[2]),
    .rd_valid      (rd_valid[2]),
    .rd_ready      (rd_ready[2]),
    .rd_bank       (rd_bank[2]),
    .rd_row        (rd_row[2]),
    .rd_data_valid (rd_data_valid[2]),
    .rd_data       (rd_data[2]),
    .done_valid    (lane_done_valid[2]),
    .done_ready    (lane_done_ready[2]),
    .done_block    (lane_done_block[2]),
    .done_context  (lane_done_context[2]),
    .done_half     (lane_done_half[2]),
    .done_state    (lane_done_state[2]),
    .pkt_valid     (pkt_valid[2]),
    .pkt_ready     (pkt_ready[2]),
    .pkt_data      (pkt_data[2]),
    .pkt_context   (pkt_context[2]),
    .pkt_word      (pkt_word[2]),
    .pkt_last      (pkt_last[2]),
    .pkt_crc_ok    (pkt_crc_ok[2]),
    .pkt_block_end (pkt_block_end[2])
  );

  decoder_lane u_lane3 (
    .clk           (clk),
    .rst_n         (lane_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (),
    .bin_valid     (lane_bin_valid[3]),
    .bin_ready     (lane_bin_ready[3]),
    .bin_magnitude (lane_bin_magnitude[3]),
    .bin_first     (lane_bin_first[3]),
    .bin_sf        (lane_bin_sf[3]),
    .bin_header    (lane_bin_header[3]),
    .wr_valid      (wr_valid[3]),
    .wr_ready      (wr_ready[3]),
    .wr_data       (wr_data[3]),
    .blk_valid     (blk_valid[3]),
    .blk_ready     (blk_ready[3]),
    .blk_context   (blk_context[3]),
    .blk_half      (blk_half[3]),
    .blk_sf        (blk_sf[3]),
    .blk_rate      (blk_rate[3]),
    .blk_header    (blk_header[3]),
    .blk_state     (blk_state[3]),
    .rd_valid      (rd_valid[3]),
    .rd_ready      (rd_ready[3]),
    .rd_bank       (rd_bank[3]),
    .rd_row        (rd_row[3]),
    .rd_data_valid (rd_data_valid[3]),
    .rd_data       (rd_data[3]),
    .done_valid    (lane_done_valid[3]),
    .done_ready    (lane_done_ready[3]),
    .done_block    (lane_done_block[3]),
    .done_context  (lane_done_context[3]),
    .done_half     (lane_done_half[3]),
    .done_state    (lane_done_state[3]),
    .pkt_valid     (pkt_valid[3]),
    .pkt_ready     (pkt_ready[3]),
    .pkt_data      (pkt_data[3]),
    .pkt_context   (pkt_context[3]),
    .pkt_word      (pkt_word[3]),
    .pkt_last      (pkt_last[3]),
    .pkt_crc_ok    (pkt_crc_ok[3]),
    .pkt_block_end (pkt_block_end[3])
  );


  // Block manager and context table
  block_manager u_block_manager (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .res_valid          (res_valid),
    .res_context        (res_context),
    .res_sf             (res_sf),
    .res_rate           (res_rate),
    .res_header         (res_header),
    .grant_valid        (grant_valid),
    .grant_half         (grant_half),
    .grant_column       (grant_column),
    .grant_discard      (grant_discard),
    .grant_last         (grant_last),
    .written_valid      (written_valid),
    .written_context    (written_context),
    .written_half       (written_half),
    .written_last       (written_last),
    .written_sf         (written_sf),
    .written_rate       (written_rate),
    .written_header     (written_header),
    .blk_valid          (blk_valid),
    .blk_ready          (blk_ready),
    .blk_context        (blk_context),
    .blk_half           (blk_half),
    .blk_sf             (blk_sf),
    .blk_rate           (blk_rate),
    .blk_header         (blk_header),
    .blk_state          (blk_state),
    .done_valid         (done_valid),
    .done_ready         (done_ready),
    .done_block         (done_block),
    .done_context       (done_context),
    .done_half          (done_half),
    .done_state         (done_state),
    .merged_block_end   (merged_block_end),
    .table_read_valid   (table_read_valid),
    .table_read_address (table_read_address),
    .table_read_done    (table_read_done),
    .table_read_data    (table_read_data),
    .sweep_busy         (sweep_busy),
    .discard_event      (discard_event),
    .ram_a_enable       (ram_a_enable),
    .ram_a_address      (ram_a_address),
    .ram_a_read_data    (ram_a_read_data),
    .ram_b_enable       (ram_b_enable),
    .ram_b_address      (ram_b_address),
    .ram_b_write_data   (ram_b_write_data)
  );

  context_ram u_context_ram (
    .clk           (clk),
    .read_enable   (ram_a_enable),
    .read_address  (ram_a_address),
    .read_data     (ram_a_read_data),
    .write_enable  (ram_b_enable),
    .write_address (ram_b_address),
    .write_data    (ram_b_write_data)
  );

  // Output merge
  output_merge u_output_merge (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .pkt_valid           (pkt_valid),
    .pkt_ready           (pkt_ready),
    .pkt_data            (pkt_data),
    .pkt_context         (pkt_context),
    .pkt_word            (pkt_word),
    .pkt_last            (pkt_last),
    .pkt_crc_ok          (pkt_crc_ok),
    .pkt_block_end       (pkt_block_end),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .out_data            (out_data),
    .out_context         (out_context),
    .out_last            (out_last),
    .out_crc_ok          (out_crc_ok),
    .merged_block_end    (merged_block_end),
    .packet_good_event   (packet_good_event),
    .packet_failed_event (packet_failed_event)
  );

  // Register port and register file
  logic        request_level;
  logic        request_write;
  logic [7:0]  request_address;
  logic [7:0]  request_data;
  logic        ack_level;
  logic [31:0] read_result;

  register_port u_register_port (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_sync_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_ack         (reg_ack),
    .reg_read_data   (reg_read_data),
    .request_level   (request_level),
    .command_write   (request_write),
    .command_address (request_address),
    .command_data    (request_data),
    .ack_level       (ack_level),
    .read_result     (read_result)
  );

  register_file u_register_file (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .sweep_busy          (sweep_busy),
    .request_level       (request_level),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .ack_level           (ack_level),
    .read_result         (read_result),
    .packet_good_event   (packet_good_event),
    .packet_failed_event (packet_failed_event),
    .illegal_events      (illegal_events),
    .discard_event       (discard_event),
    .table_read_valid    (table_read_valid),
    .table_read_address  (table_read_address),
    .table_read_done     (table_read_done),
    .table_read_data     (table_read_data)
  );

endmodule
