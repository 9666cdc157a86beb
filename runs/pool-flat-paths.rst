Flat timing: the five worst paths of each path group
====================================================

.. Made by scripts/flat_paths.py from the flat timing reports of make pool-flat.

func mode, slow corner, setup, path group asynchronous::

      +2.798  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_table_port.ram_b_address[3]$_DFFE_PP0P_
      +2.970  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_column[296]$_DFFE_PP0P_
      +2.970  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_column[297]$_DFFE_PP0P_
      +2.970  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_column[306]$_DFFE_PP0P_
      +2.970  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_column[309]$_DFFE_PP0P_

func mode, slow corner, setup, path group clk::

      +0.295  u_block_manager.u_ready_queue.entries[121]$_DFFE_PP_ -> u_block_manager.u_block_dispatch.blk_context[8]$_DFFE_PP_
      +0.330  u_block_manager.u_ready_queue.entries[121]$_DFFE_PP_ -> u_block_manager.u_block_dispatch.slot_context[8]$_DFFE_PP_
      +0.377  u_block_manager.u_ready_queue.entries[170]$_DFFE_PP_ -> u_block_manager.u_ready_queue.entries[2]$_DFFE_PP_
      +0.380  u_block_manager.u_ready_queue.entries[121]$_DFFE_PP_ -> u_block_manager.u_ready_queue.entries[451]$_DFFE_PP_
      +0.380  u_block_manager.u_ready_queue.entries[170]$_DFFE_PP_ -> u_block_manager.u_ready_queue.entries[5]$_DFFE_PP_

func mode, slow corner, setup, path group path::

      +4.852  rst_n -> _29925_/A1
      +5.746  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +5.932  u_register_port.command_data[0]$_DFFE_PP_ -> u_register_file.command_data[0]$_DFFE_PP_
      +5.941  u_register_port.command_address[6]$_DFFE_PP_ -> u_register_file.command_address[6]$_DFFE_PP_
      +5.942  u_register_file.read_result[8]$_DFFE_PP_ -> u_register_port.reg_read_data[8]$_DFFE_PP0P_

func mode, slow corner, setup, path group reg_clk::

     +18.959  u_register_port.reg_read_data[27]$_DFFE_PP0P_ -> reg_read_data[27]
     +18.986  u_register_port.command_address[6]$_DFFE_PP_ -> scan_out[19]
     +18.998  u_register_port.reg_read_data[6]$_DFFE_PP0P_ -> reg_read_data[6]
     +18.999  u_register_port.reg_read_data[7]$_DFFE_PP0P_ -> reg_read_data[7]
     +19.000  u_register_port.reg_read_data[22]$_DFFE_PP0P_ -> reg_read_data[22]

func mode, slow corner, hold, path group asynchronous::

      +0.906  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_ready_queue.incoming_valid[3]$_DFF_PP0_
      +0.910  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[1].u_ingress.wr_ready$_DFF_PP0_
      +0.924  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[3].u_ingress.u_grant_queue.head_valid$_DFF_PP0_
      +0.968  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[2].u_station.u_lane_buffer.in_ready$_DFF_PP0_
      +0.969  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[2].u_station.u_lane_buffer.write_pointer$_DFF_PP0_

func mode, slow corner, hold, path group clk::

      +0.319  g_bank[0].u_arbiter.latched_lanes[1]$_DFF_PP0_ -> g_bank[1].u_arbiter.access_lanes[2]$_DFF_PP0_
      +0.321  g_bank[0].u_arbiter.latched_lanes[1]$_DFF_PP0_ -> g_bank[0].u_arbiter.return_lanes[1]$_DFF_PP0_
      +0.326  g_bank[0].u_arbiter.access_lanes[1]$_DFF_PP0_ -> g_bank[3].u_arbiter.access_lanes[0]$_DFF_PP0_
      +0.340  u_write_select.bank_write_data[63]$_DFF_P_ -> u_bank7.u_sram
      +0.341  g_bank[3].u_arbiter.return_data[12]$_DFF_P_ -> g_bank[3].u_arbiter.return_data[32]$_DFF_P_

func mode, slow corner, hold, path group reg_clk::

      +0.459  reg_req -> u_register_port.request_level$_DFF_P_
      +0.460  scan_in[19] -> u_register_port.request_level$_DFF_P_
      +0.496  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[22]$_DFFE_PP0P_
      +0.497  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.command_address[7]$_DFFE_PP_
      +0.517  u_register_port.reg_read_data[14]$_DFFE_PP0P_ -> reg_read_data[14]

func mode, fast corner, setup, path group asynchronous::

      +5.304  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_table_port.ram_b_address[3]$_DFFE_PP0P_
      +5.377  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.awaiting_header[23]$_DFFE_PP1P_
      +5.377  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_column[64]$_DFFE_PP0P_
      +5.377  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_half[23]$_DFFE_PP0P_
      +5.377  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_half[3]$_DFFE_PP0P_

func mode, fast corner, setup, path group clk::

      +2.734  bin1_sf[3] -> g_lane[1].u_station.beats_left[10]$_DFFE_PP_
      +2.743  bin2_sf[1] -> g_lane[2].u_station.beats_left[10]$_DFFE_PP_
      +2.758  u_output_merge.u_output.out_data[0]$_DFFE_PP0P_ -> out_crc_ok
      +2.760  bin2_sf[1] -> g_lane[2].u_station.beats_left[8]$_DFFE_PP_
      +2.764  u_output_merge.u_output.out_data[15]$_DFFE_PP0P_ -> out_data[6]

func mode, fast corner, setup, path group path::

      +6.093  rst_n -> _29925_/A1
      +6.504  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +6.582  u_register_port.command_data[0]$_DFFE_PP_ -> u_register_file.command_data[0]$_DFFE_PP_
      +6.586  u_register_port.command_address[6]$_DFFE_PP_ -> u_register_file.command_address[6]$_DFFE_PP_
      +6.587  u_register_file.read_result[8]$_DFFE_PP_ -> u_register_port.reg_read_data[8]$_DFFE_PP0P_

func mode, fast corner, setup, path group reg_clk::

     +19.470  u_register_port.reg_read_data[27]$_DFFE_PP0P_ -> reg_read_data[27]
     +19.477  u_register_port.command_address[6]$_DFFE_PP_ -> scan_out[19]
     +19.484  u_register_port.reg_read_data[22]$_DFFE_PP0P_ -> reg_read_data[22]
     +19.484  u_register_port.reg_read_data[6]$_DFFE_PP0P_ -> reg_read_data[6]
     +19.484  u_register_port.reg_read_data[7]$_DFFE_PP0P_ -> reg_read_data[7]

func mode, fast corner, hold, path group asynchronous::

      +0.307  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[1].u_ingress.wr_ready$_DFF_PP0_
      +0.316  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_ready_queue.incoming_valid[3]$_DFF_PP0_
      +0.319  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[3].u_ingress.u_grant_queue.head_valid$_DFF_PP0_
      +0.333  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[2].u_station.u_lane_buffer.in_ready$_DFF_PP0_
      +0.334  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[2].u_station.u_lane_buffer.write_pointer$_DFF_PP0_

func mode, fast corner, hold, path group clk::

      +0.108  u_lane0/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane0/u_decoder.u_buffer.g_row[4].row_word[22]$_DFF_P_
      +0.108  u_lane1/u_decoder.u_deinterleaver.issue$_SDFFE_PP0P_ -> u_lane1/u_decoder.u_buffer.g_row[0].row_word[18]$_DFF_P_
      +0.108  u_lane1/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane1/u_decoder.u_buffer.g_row[4].row_word[22]$_DFF_P_
      +0.108  u_lane2/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane2/u_decoder.u_buffer.g_row[4].row_word[22]$_DFF_P_
      +0.108  u_lane3/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane3/u_decoder.u_buffer.g_row[4].row_word[22]$_DFF_P_

func mode, fast corner, hold, path group reg_clk::

      +0.167  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.command_address[7]$_DFFE_PP_
      +0.168  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[22]$_DFFE_PP0P_
      +0.179  u_register_port.reg_read_data[14]$_DFFE_PP0P_ -> reg_read_data[14]
      +0.181  u_register_port.reg_read_data[0]$_DFFE_PP0P_ -> reg_read_data[0]
      +0.181  u_register_port.reg_read_data[16]$_DFFE_PP0P_ -> reg_read_data[16]

shift mode, slow corner, setup, path group clk::

     +17.287  u_lane2/u_decoder.block_half$_DFFE_PP_ -> scan_out[8]
     +17.288  u_lane0/u_decoder.block_half$_DFFE_PP_ -> scan_out[0]
     +17.303  u_lane0/u_decoder.request_column[1]$_SDFFE_PP0P_ -> scan_out[1]
     +17.344  u_lane0/u_decoder.u_packet_queue.ring[1][6]$_DFFE_PP_ -> scan_out[2]
     +17.344  u_lane2/u_decoder.u_packet_queue.ring[1][6]$_DFFE_PP_ -> scan_out[10]

shift mode, slow corner, setup, path group path::

      +5.746  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +5.932  u_register_port.command_data[0]$_DFFE_PP_ -> u_register_file.command_data[0]$_DFFE_PP_
      +5.941  u_register_port.command_address[6]$_DFFE_PP_ -> u_register_file.command_address[6]$_DFFE_PP_
      +5.943  u_register_file.read_result[8]$_DFFE_PP_ -> u_register_port.reg_read_data[8]$_DFFE_PP0P_
      +5.950  u_register_port.command_address[0]$_DFFE_PP_ -> u_register_file.command_address[0]$_DFFE_PP_

shift mode, slow corner, setup, path group reg_clk::

     +18.959  u_register_port.reg_read_data[27]$_DFFE_PP0P_ -> reg_read_data[27]
     +18.986  u_register_port.command_address[6]$_DFFE_PP_ -> scan_out[19]
     +18.998  u_register_port.reg_read_data[6]$_DFFE_PP0P_ -> reg_read_data[6]
     +18.999  u_register_port.reg_read_data[7]$_DFFE_PP0P_ -> reg_read_data[7]
     +19.000  u_register_port.reg_read_data[22]$_DFFE_PP0P_ -> reg_read_data[22]

shift mode, slow corner, hold, path group clk::

      +0.319  g_bank[0].u_arbiter.latched_lanes[1]$_DFF_PP0_ -> g_bank[1].u_arbiter.access_lanes[2]$_DFF_PP0_
      +0.321  g_bank[0].u_arbiter.latched_lanes[1]$_DFF_PP0_ -> g_bank[0].u_arbiter.return_lanes[1]$_DFF_PP0_
      +0.326  g_bank[0].u_arbiter.access_lanes[1]$_DFF_PP0_ -> g_bank[3].u_arbiter.access_lanes[0]$_DFF_PP0_
      +0.340  u_write_select.bank_write_data[63]$_DFF_P_ -> u_bank7.u_sram
      +0.341  g_bank[3].u_arbiter.return_data[12]$_DFF_P_ -> g_bank[3].u_arbiter.return_data[32]$_DFF_P_

shift mode, slow corner, hold, path group reg_clk::

      +0.459  reg_req -> u_register_port.request_level$_DFF_P_
      +0.460  scan_in[19] -> u_register_port.request_level$_DFF_P_
      +0.496  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[22]$_DFFE_PP0P_
      +0.497  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.command_address[7]$_DFFE_PP_
      +0.517  u_register_port.reg_read_data[14]$_DFFE_PP0P_ -> reg_read_data[14]

shift mode, fast corner, setup, path group clk::

     +18.772  u_lane2/u_decoder.u_packet_queue.ring[1][6]$_DFFE_PP_ -> scan_out[10]
     +18.780  u_lane2/u_decoder.block_half$_DFFE_PP_ -> scan_out[8]
     +18.799  u_lane2/u_decoder.u_packet_queue.port[5]$_DFFE_PP_ -> scan_out[11]
     +18.841  u_lane0/u_decoder.request_column[1]$_SDFFE_PP0P_ -> scan_out[1]
     +18.845  u_lane0/u_decoder.block_half$_DFFE_PP_ -> scan_out[0]

shift mode, fast corner, setup, path group path::

      +6.504  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +6.582  u_register_port.command_data[0]$_DFFE_PP_ -> u_register_file.command_data[0]$_DFFE_PP_
      +6.586  u_register_port.command_address[6]$_DFFE_PP_ -> u_register_file.command_address[6]$_DFFE_PP_
      +6.587  u_register_file.read_result[8]$_DFFE_PP_ -> u_register_port.reg_read_data[8]$_DFFE_PP0P_
      +6.587  u_register_port.command_address[0]$_DFFE_PP_ -> u_register_file.command_address[0]$_DFFE_PP_

shift mode, fast corner, setup, path group reg_clk::

     +19.470  u_register_port.reg_read_data[27]$_DFFE_PP0P_ -> reg_read_data[27]
     +19.477  u_register_port.command_address[6]$_DFFE_PP_ -> scan_out[19]
     +19.484  u_register_port.reg_read_data[22]$_DFFE_PP0P_ -> reg_read_data[22]
     +19.484  u_register_port.reg_read_data[6]$_DFFE_PP0P_ -> reg_read_data[6]
     +19.484  u_register_port.reg_read_data[7]$_DFFE_PP0P_ -> reg_read_data[7]

shift mode, fast corner, hold, path group clk::

      +0.108  u_lane0/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane0/u_decoder.u_buffer.g_row[4].row_word[22]$_DFF_P_
      +0.108  u_lane1/u_decoder.u_deinterleaver.issue$_SDFFE_PP0P_ -> u_lane1/u_decoder.u_buffer.g_row[0].row_word[18]$_DFF_P_
      +0.108  u_lane1/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane1/u_decoder.u_buffer.g_row[4].row_word[22]$_DFF_P_
      +0.108  u_lane2/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane2/u_decoder.u_buffer.g_row[4].row_word[22]$_DFF_P_
      +0.108  u_lane3/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane3/u_decoder.u_buffer.g_row[4].row_word[22]$_DFF_P_

shift mode, fast corner, hold, path group reg_clk::

      +0.167  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.command_address[7]$_DFFE_PP_
      +0.168  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[22]$_DFFE_PP0P_
      +0.179  u_register_port.reg_read_data[14]$_DFFE_PP0P_ -> reg_read_data[14]
      +0.181  u_register_port.reg_read_data[0]$_DFFE_PP0P_ -> reg_read_data[0]
      +0.181  u_register_port.reg_read_data[16]$_DFFE_PP0P_ -> reg_read_data[16]

