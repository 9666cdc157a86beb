Flat timing: the five worst paths of each path group
====================================================

.. Made by scripts/flat_paths.py from the flat timing reports of make pool-flat.

func mode, slow corner, setup, path group asynchronous::

      +1.872  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_file.table_read_address[6]$_DFFE_PP0P_
      +1.873  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_file.table_read_address[0]$_DFFE_PP0P_
      +1.873  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_file.table_read_address[2]$_DFFE_PP0P_
      +1.873  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_file.table_read_address[3]$_DFFE_PP0P_
      +1.875  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_file.table_read_address[4]$_DFFE_PP0P_

func mode, slow corner, setup, path group clk::

      +0.192  g_lane[3].u_ingress.u_read_queue.entries[0][10]$_DFFE_PP_ -> g_lane[2].u_ingress.written_valid$_DFF_PP0_
      +0.194  u_block_manager.u_block_dispatch.slot_context[5]$_DFFE_PP_ -> u_block_manager.u_ready_queue.entries[33]$_DFFE_PP_
      +0.197  g_bank[1].u_arbiter.return_lanes[3]$_DFF_PP0_ -> g_lane[3].u_return.rd_data[18]$_DFFE_PP_
      +0.207  bin3_sf[1] -> g_lane[3].u_station.bin_ready$_DFF_PP0_
      +0.208  u_block_manager.u_block_dispatch.slot_context[5]$_DFFE_PP_ -> u_block_manager.u_ready_queue.entries[122]$_DFFE_PP_

func mode, slow corner, setup, path group path::

      +4.418  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +4.798  rst_n -> _28885_/A1
      +4.934  u_register_port.command_address[0]$_DFFE_PP_ -> u_register_file.command_address[0]$_DFFE_PP_
      +4.946  u_register_port.command_address[1]$_DFFE_PP_ -> u_register_file.command_address[1]$_DFFE_PP_
      +4.954  u_register_file.read_result[6]$_DFFE_PP_ -> u_register_port.reg_read_data[6]$_DFFE_PP0P_

func mode, slow corner, setup, path group reg_clk::

     +18.983  u_register_port.command_address[0]$_DFFE_PP_ -> scan_out[19]
     +19.009  reg_write_data[2] -> u_register_port.command_data[2]$_DFFE_PP_
     +19.009  u_register_port.reg_read_data[26]$_DFFE_PP0P_ -> reg_read_data[26]
     +19.010  reg_write_data[4] -> u_register_port.command_data[4]$_DFFE_PP_
     +19.011  u_register_port.reg_read_data[18]$_DFFE_PP0P_ -> reg_read_data[18]

func mode, slow corner, hold, path group asynchronous::

      +0.974  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[2].u_arbiter.latched_lanes[2]$_DFF_PP0_
      +0.979  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[3].u_arbiter.latched_lanes[0]$_DFF_PP0_
      +0.989  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[2].u_arbiter.latched_lanes[0]$_DFF_PP0_
      +0.990  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_half[30]$_DFFE_PP0P_
      +0.995  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_half[20]$_DFFE_PP0P_

func mode, slow corner, hold, path group clk::

      +0.325  u_block_manager.u_table_port.ram_b_address[4]$_DFFE_PP0P_ -> u_context_ram.u_sram
      +0.326  u_block_manager.u_table_port.ram_b_write_data[20]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.329  u_block_manager.u_table_port.ram_b_write_data[29]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.344  u_block_manager.u_table_port.ram_b_write_data[31]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.350  u_block_manager.u_block_dispatch.blk_state[97]$_DFFE_PP_ -> g_lane[1].u_done_stage.out_data[20]$_DFFE_PP_

func mode, slow corner, hold, path group reg_clk::

      +0.474  reg_req -> u_register_port.request_level$_DFF_P_
      +0.475  scan_in[19] -> u_register_port.command_address[7]$_DFFE_PP_
      +0.490  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[5]$_DFFE_PP0P_
      +0.493  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.u_ack_sync.data_out$_DFF_PP0_
      +0.502  u_register_port.reg_read_data[0]$_DFFE_PP0P_ -> reg_read_data[0]

func mode, fast corner, setup, path group asynchronous::

      +4.330  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_file.table_read_address[3]$_DFFE_PP0P_
      +4.330  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_file.table_read_address[6]$_DFFE_PP0P_
      +4.331  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_file.table_read_address[0]$_DFFE_PP0P_
      +4.331  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_file.table_read_address[2]$_DFFE_PP0P_
      +4.331  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_file.table_read_address[4]$_DFFE_PP0P_

func mode, fast corner, setup, path group clk::

      +1.838  u_output_merge.u_output.out_valid$_DFF_PP0_ -> out_valid
      +1.851  u_output_merge.u_output.out_data[21]$_DFFE_PP0P_ -> out_data[12]
      +1.858  u_output_merge.u_output.out_data[24]$_DFFE_PP0P_ -> out_data[15]
      +1.859  u_output_merge.u_output.out_data[12]$_DFFE_PP0P_ -> out_data[3]
      +1.859  u_output_merge.u_output.out_data[37]$_DFFE_PP0P_ -> out_data[28]

func mode, fast corner, setup, path group path::

      +5.370  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +5.584  u_register_port.command_address[0]$_DFFE_PP_ -> u_register_file.command_address[0]$_DFFE_PP_
      +5.587  u_register_port.command_address[1]$_DFFE_PP_ -> u_register_file.command_address[1]$_DFFE_PP_
      +5.590  u_register_file.read_result[6]$_DFFE_PP_ -> u_register_port.reg_read_data[6]$_DFFE_PP0P_
      +5.590  u_register_port.command_address[2]$_DFFE_PP_ -> u_register_file.command_address[2]$_DFFE_PP_

func mode, fast corner, setup, path group reg_clk::

     +19.477  u_register_port.command_address[0]$_DFFE_PP_ -> scan_out[19]
     +19.486  u_register_port.reg_read_data[26]$_DFFE_PP0P_ -> reg_read_data[26]
     +19.487  u_register_port.reg_read_data[18]$_DFFE_PP0P_ -> reg_read_data[18]
     +19.487  u_register_port.reg_read_data[22]$_DFFE_PP0P_ -> reg_read_data[22]
     +19.491  u_register_port.reg_read_data[17]$_DFFE_PP0P_ -> reg_read_data[17]

func mode, fast corner, hold, path group asynchronous::

      +0.359  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_half[30]$_DFFE_PP0P_
      +0.362  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[2].u_arbiter.latched_lanes[2]$_DFF_PP0_
      +0.364  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[3].u_arbiter.latched_lanes[0]$_DFF_PP0_
      +0.366  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[2].u_arbiter.latched_lanes[0]$_DFF_PP0_
      +0.375  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[2]$_DFFE_PP0P_

func mode, fast corner, hold, path group clk::

      +0.096  u_write_select.bank_write_data[6]$_DFF_P_ -> u_bank4.u_sram
      +0.104  u_lane0/u_decoder.u_deinterleaver.llr[24]$_DFF_P_ -> u_lane0/u_decoder.u_buffer.g_row[7].row_word[48]$_DFF_P_
      +0.104  u_lane2/u_decoder.u_deinterleaver.llr[24]$_DFF_P_ -> u_lane2/u_decoder.u_buffer.g_row[7].row_word[48]$_DFF_P_
      +0.104  u_lane3/u_decoder.u_deinterleaver.llr[24]$_DFF_P_ -> u_lane3/u_decoder.u_buffer.g_row[7].row_word[48]$_DFF_P_
      +0.104  u_write_select.bank_write_data[0]$_DFF_P_ -> u_bank4.u_sram

func mode, fast corner, hold, path group reg_clk::

      +0.168  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[5]$_DFFE_PP0P_
      +0.172  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_register_port.reg_read_data[19]$_DFFE_PP0P_
      +0.172  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.u_ack_sync.data_out$_DFF_PP0_
      +0.173  u_register_port.reg_read_data[0]$_DFFE_PP0P_ -> reg_read_data[0]
      +0.173  u_register_port.u_ack_sync.data_out$_DFF_PP0_ -> u_register_port.reg_read_data[3]$_DFFE_PP0P_

shift mode, slow corner, setup, path group clk::

     +16.599  u_lane2/u_decoder.block_context[0]$_DFFE_PP_ -> scan_out[8]
     +16.774  u_lane2/u_decoder.u_packet_queue.port[18]$_DFFE_PP_ -> scan_out[11]
     +16.788  u_lane2/u_decoder.u_packet_queue.ring[1][19]$_DFFE_PP_ -> scan_out[10]
     +16.818  u_lane2/u_decoder.end_sent$_SDFFE_PP0P_ -> scan_out[9]
     +17.034  u_lane3/u_decoder.u_packet_queue.ring[1][19]$_DFFE_PP_ -> scan_out[14]

shift mode, slow corner, setup, path group path::

      +4.418  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +4.934  u_register_port.command_address[0]$_DFFE_PP_ -> u_register_file.command_address[0]$_DFFE_PP_
      +4.946  u_register_port.command_address[1]$_DFFE_PP_ -> u_register_file.command_address[1]$_DFFE_PP_
      +4.954  u_register_file.read_result[6]$_DFFE_PP_ -> u_register_port.reg_read_data[6]$_DFFE_PP0P_
      +4.955  u_register_file.read_result[2]$_DFFE_PP_ -> u_register_port.reg_read_data[2]$_DFFE_PP0P_

shift mode, slow corner, setup, path group reg_clk::

     +18.984  u_register_port.command_address[0]$_DFFE_PP_ -> scan_out[19]
     +19.009  reg_write_data[2] -> u_register_port.command_data[2]$_DFFE_PP_
     +19.009  u_register_port.reg_read_data[26]$_DFFE_PP0P_ -> reg_read_data[26]
     +19.010  reg_write_data[4] -> u_register_port.command_data[4]$_DFFE_PP_
     +19.011  u_register_port.reg_read_data[18]$_DFFE_PP0P_ -> reg_read_data[18]

shift mode, slow corner, hold, path group clk::

      +0.325  u_block_manager.u_table_port.ram_b_address[4]$_DFFE_PP0P_ -> u_context_ram.u_sram
      +0.326  u_block_manager.u_table_port.ram_b_write_data[20]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.329  u_block_manager.u_table_port.ram_b_write_data[29]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.344  u_block_manager.u_table_port.ram_b_write_data[31]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.350  u_block_manager.u_block_dispatch.blk_state[97]$_DFFE_PP_ -> g_lane[1].u_done_stage.out_data[20]$_DFFE_PP_

shift mode, slow corner, hold, path group reg_clk::

      +0.474  reg_req -> u_register_port.request_level$_DFF_P_
      +0.475  scan_in[19] -> u_register_port.command_address[7]$_DFFE_PP_
      +0.490  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[5]$_DFFE_PP0P_
      +0.493  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.u_ack_sync.data_out$_DFF_PP0_
      +0.502  u_register_port.reg_read_data[0]$_DFFE_PP0P_ -> reg_read_data[0]

shift mode, fast corner, setup, path group clk::

     +18.567  u_lane2/u_decoder.block_context[0]$_DFFE_PP_ -> scan_out[8]
     +18.638  u_lane2/u_decoder.u_packet_queue.port[18]$_DFFE_PP_ -> scan_out[11]
     +18.647  u_lane2/u_decoder.u_packet_queue.ring[1][19]$_DFFE_PP_ -> scan_out[10]
     +18.648  u_lane2/u_decoder.end_sent$_SDFFE_PP0P_ -> scan_out[9]
     +18.704  u_lane3/u_decoder.block_context[0]$_DFFE_PP_ -> scan_out[12]

shift mode, fast corner, setup, path group path::

      +5.370  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +5.584  u_register_port.command_address[0]$_DFFE_PP_ -> u_register_file.command_address[0]$_DFFE_PP_
      +5.587  u_register_port.command_address[1]$_DFFE_PP_ -> u_register_file.command_address[1]$_DFFE_PP_
      +5.590  u_register_file.read_result[6]$_DFFE_PP_ -> u_register_port.reg_read_data[6]$_DFFE_PP0P_
      +5.590  u_register_port.command_address[2]$_DFFE_PP_ -> u_register_file.command_address[2]$_DFFE_PP_

shift mode, fast corner, setup, path group reg_clk::

     +19.477  u_register_port.command_address[0]$_DFFE_PP_ -> scan_out[19]
     +19.486  u_register_port.reg_read_data[26]$_DFFE_PP0P_ -> reg_read_data[26]
     +19.487  u_register_port.reg_read_data[18]$_DFFE_PP0P_ -> reg_read_data[18]
     +19.487  u_register_port.reg_read_data[22]$_DFFE_PP0P_ -> reg_read_data[22]
     +19.491  u_register_port.reg_read_data[17]$_DFFE_PP0P_ -> reg_read_data[17]

shift mode, fast corner, hold, path group clk::

      +0.096  u_write_select.bank_write_data[6]$_DFF_P_ -> u_bank4.u_sram
      +0.104  u_lane0/u_decoder.u_deinterleaver.llr[24]$_DFF_P_ -> u_lane0/u_decoder.u_buffer.g_row[7].row_word[48]$_DFF_P_
      +0.104  u_lane2/u_decoder.u_deinterleaver.llr[24]$_DFF_P_ -> u_lane2/u_decoder.u_buffer.g_row[7].row_word[48]$_DFF_P_
      +0.104  u_lane3/u_decoder.u_deinterleaver.llr[24]$_DFF_P_ -> u_lane3/u_decoder.u_buffer.g_row[7].row_word[48]$_DFF_P_
      +0.104  u_write_select.bank_write_data[0]$_DFF_P_ -> u_bank4.u_sram

shift mode, fast corner, hold, path group reg_clk::

      +0.168  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[5]$_DFFE_PP0P_
      +0.172  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_register_port.reg_read_data[19]$_DFFE_PP0P_
      +0.172  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.u_ack_sync.data_out$_DFF_PP0_
      +0.173  u_register_port.reg_read_data[0]$_DFFE_PP0P_ -> reg_read_data[0]
      +0.173  u_register_port.u_ack_sync.data_out$_DFF_PP0_ -> u_register_port.reg_read_data[3]$_DFFE_PP0P_

