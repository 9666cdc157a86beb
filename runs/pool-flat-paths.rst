Flat timing: the five worst paths of each path group
====================================================

.. Made by scripts/flat_paths.py from the flat timing reports of make pool-flat.

func mode, slow corner, setup, path group asynchronous::

      +2.982  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_table_port.ram_b_address[2]$_DFFE_PP0P_
      +3.078  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_table_port.ram_b_address[1]$_DFFE_PP0P_
      +3.078  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_table_port.ram_b_address[4]$_DFFE_PP0P_
      +3.078  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_table_port.ram_b_address[5]$_DFFE_PP0P_
      +3.079  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_table_port.ram_b_address[7]$_DFFE_PP0P_

func mode, slow corner, setup, path group clk::

      +0.135  u_block_manager.u_block_dispatch.slot_context[18]$_DFFE_PP_ -> u_block_manager.u_block_dispatch.blk_sf[11]$_DFFE_PP_
      +0.163  g_lane[2].u_done_stage.out_valid$_DFF_PP0_ -> g_lane[2].u_done_stage.out_data[15]$_DFFE_PP_
      +0.164  g_lane[2].u_ingress.u_read_queue.head_valid$_DFF_PP0_ -> g_lane[3].u_ingress.u_read_queue.entries[7][5]$_DFFE_PP_
      +0.169  g_lane[2].u_done_stage.out_valid$_DFF_PP0_ -> g_lane[2].u_done_stage.out_data[37]$_DFFE_PP_
      +0.170  u_block_manager.u_block_dispatch.slot_context[24]$_DFFE_PP_ -> u_block_manager.u_ready_queue.entries[63]$_DFFE_PP_

func mode, slow corner, setup, path group path::

      +4.281  rst_n -> _29925_/A1
      +5.173  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +5.896  u_register_port.command_data[5]$_DFFE_PP_ -> u_register_file.command_data[5]$_DFFE_PP_
      +5.909  u_register_port.command_address[2]$_DFFE_PP_ -> u_register_file.command_address[2]$_DFFE_PP_
      +5.943  u_register_port.command_address[4]$_DFFE_PP_ -> u_register_file.command_address[4]$_DFFE_PP_

func mode, slow corner, setup, path group reg_clk::

     +18.936  reg_address[3] -> u_register_port.command_address[3]$_DFFE_PP_
     +18.957  reg_write_data[4] -> u_register_port.command_data[4]$_DFFE_PP_
     +18.959  u_register_port.reg_read_data[3]$_DFFE_PP0P_ -> reg_read_data[3]
     +18.961  reg_address[1] -> u_register_port.command_address[1]$_DFFE_PP_
     +18.965  reg_write_data[0] -> u_register_port.command_data[0]$_DFFE_PP_

func mode, slow corner, hold, path group asynchronous::

      +1.026  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[12]$_DFFE_PP0P_
      +1.026  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[1]$_DFFE_PP0P_
      +1.026  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[4]$_DFFE_PP0P_
      +1.026  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.u_ack_sync.first_stage$_DFF_PP0_
      +1.027  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[3]$_DFFE_PP0P_

func mode, slow corner, hold, path group clk::

      +0.291  u_block_manager.u_table_port.ram_b_write_data[24]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.292  u_block_manager.u_table_port.ram_b_write_data[20]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.293  u_block_manager.u_table_port.ram_b_write_data[17]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.297  u_block_manager.u_table_port.ram_b_write_data[22]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.303  u_block_manager.u_table_port.ram_b_write_data[6]$_DFFE_PP_ -> u_context_ram.u_sram

func mode, slow corner, hold, path group reg_clk::

      +0.494  scan_in[19] -> u_register_port.command_data[6]$_DFFE_PP_
      +0.495  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_register_port.reg_read_data[13]$_DFFE_PP0P_
      +0.505  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[17]$_DFFE_PP0P_
      +0.507  u_register_port.u_ack_sync.data_out$_DFF_PP0_ -> u_register_port.command_address[5]$_DFFE_PP_
      +0.509  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.u_ack_sync.data_out$_DFF_PP0_

func mode, fast corner, setup, path group asynchronous::

      +5.457  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_table_port.ram_b_address[2]$_DFFE_PP0P_
      +5.466  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.awaiting_header[74]$_DFFE_PP1P_
      +5.466  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.awaiting_header[75]$_DFFE_PP1P_
      +5.467  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.awaiting_header[72]$_DFFE_PP1P_
      +5.467  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_column[218]$_DFFE_PP0P_

func mode, fast corner, setup, path group clk::

      +2.490  bin1_sf[2] -> g_lane[1].u_station.beats_left[10]$_DFFE_PP_
      +2.528  bin0_sf[0] -> g_lane[0].u_station.beats_left[10]$_DFFE_PP_
      +2.528  bin2_sf[2] -> g_lane[2].u_station.beats_left[10]$_DFFE_PP_
      +2.528  bin3_sf[0] -> g_lane[3].u_station.beats_left[10]$_DFFE_PP_
      +2.530  bin1_sf[2] -> g_lane[1].u_station.beats_left[9]$_DFFE_PP_

func mode, fast corner, setup, path group path::

      +5.748  rst_n -> _29925_/A1
      +6.289  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +6.571  u_register_port.command_data[5]$_DFFE_PP_ -> u_register_file.command_data[5]$_DFFE_PP_
      +6.576  u_register_port.command_address[2]$_DFFE_PP_ -> u_register_file.command_address[2]$_DFFE_PP_
      +6.585  u_register_port.command_address[4]$_DFFE_PP_ -> u_register_file.command_address[4]$_DFFE_PP_

func mode, fast corner, setup, path group reg_clk::

     +19.468  u_register_port.reg_read_data[3]$_DFFE_PP0P_ -> reg_read_data[3]
     +19.470  u_register_port.reg_read_data[15]$_DFFE_PP0P_ -> reg_read_data[15]
     +19.471  reg_address[3] -> u_register_port.command_address[3]$_DFFE_PP_
     +19.471  u_register_port.command_address[2]$_DFFE_PP_ -> scan_out[19]
     +19.471  u_register_port.reg_read_data[0]$_DFFE_PP0P_ -> reg_read_data[0]

func mode, fast corner, hold, path group asynchronous::

      +0.302  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[1].u_ingress.write_valid$_DFF_PP0_
      +0.349  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[1].u_arbiter.return_lanes[2]$_DFF_PP0_
      +0.349  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[2].u_arbiter.latched_lanes[1]$_DFF_PP0_
      +0.349  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[2].u_arbiter.latched_lanes[2]$_DFF_PP0_
      +0.367  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[4]$_DFFE_PP0P_

func mode, fast corner, hold, path group clk::

      +0.019  g_lane[1].u_ingress.u_read_queue.entries[5][9]$_DFFE_PP_ -> scan_out[16]
      +0.035  g_lane[2].u_station.bin_ready$_DFF_PP0_ -> bin2_ready
      +0.053  g_lane[1].u_station.illegal_event$_DFF_PP0_ -> scan_out[17]
      +0.083  g_lane[1].u_station.bin_ready$_DFF_PP0_ -> bin1_ready
      +0.085  g_lane[0].u_station.bin_ready$_DFF_PP0_ -> bin0_ready

func mode, fast corner, hold, path group reg_clk::

      +0.168  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_register_port.reg_read_data[13]$_DFFE_PP0P_
      +0.172  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[17]$_DFFE_PP0P_
      +0.176  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.u_ack_sync.data_out$_DFF_PP0_
      +0.177  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.u_ack_sync.data_out$_DFF_PP0_
      +0.178  u_register_port.u_ack_sync.data_out$_DFF_PP0_ -> u_register_port.command_address[5]$_DFFE_PP_

shift mode, slow corner, setup, path group clk::

     +16.828  u_lane2/u_decoder.u_packet_queue.port[5]$_DFFE_PP_ -> scan_out[11]
     +16.832  u_lane3/u_decoder.u_packet_queue.port[5]$_DFFE_PP_ -> scan_out[15]
     +16.892  u_lane1/u_decoder.u_packet_queue.port[5]$_DFFE_PP_ -> scan_out[7]
     +16.894  u_lane2/u_decoder.request_column[1]$_SDFFE_PP0P_ -> scan_out[9]
     +16.926  u_lane0/u_decoder.u_packet_queue.ring[1][6]$_DFFE_PP_ -> scan_out[2]

shift mode, slow corner, setup, path group path::

      +5.174  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +5.896  u_register_port.command_data[5]$_DFFE_PP_ -> u_register_file.command_data[5]$_DFFE_PP_
      +5.909  u_register_port.command_address[2]$_DFFE_PP_ -> u_register_file.command_address[2]$_DFFE_PP_
      +5.942  u_register_port.command_address[4]$_DFFE_PP_ -> u_register_file.command_address[4]$_DFFE_PP_
      +5.944  u_register_port.command_data[1]$_DFFE_PP_ -> u_register_file.command_data[1]$_DFFE_PP_

shift mode, slow corner, setup, path group reg_clk::

     +18.936  reg_address[3] -> u_register_port.command_address[3]$_DFFE_PP_
     +18.957  reg_write_data[4] -> u_register_port.command_data[4]$_DFFE_PP_
     +18.959  u_register_port.reg_read_data[3]$_DFFE_PP0P_ -> reg_read_data[3]
     +18.961  reg_address[1] -> u_register_port.command_address[1]$_DFFE_PP_
     +18.965  reg_write_data[0] -> u_register_port.command_data[0]$_DFFE_PP_

shift mode, slow corner, hold, path group clk::

      +0.291  u_block_manager.u_table_port.ram_b_write_data[24]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.292  u_block_manager.u_table_port.ram_b_write_data[20]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.293  u_block_manager.u_table_port.ram_b_write_data[17]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.297  u_block_manager.u_table_port.ram_b_write_data[22]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.303  u_block_manager.u_table_port.ram_b_write_data[6]$_DFFE_PP_ -> u_context_ram.u_sram

shift mode, slow corner, hold, path group reg_clk::

      +0.494  scan_in[19] -> u_register_port.command_data[6]$_DFFE_PP_
      +0.495  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_register_port.reg_read_data[13]$_DFFE_PP0P_
      +0.505  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[17]$_DFFE_PP0P_
      +0.507  u_register_port.u_ack_sync.data_out$_DFF_PP0_ -> u_register_port.command_address[5]$_DFFE_PP_
      +0.509  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.u_ack_sync.data_out$_DFF_PP0_

shift mode, fast corner, setup, path group clk::

     +18.722  scan_in[10] -> u_lane2/u_decoder.rd_valid$_SDFFE_PP0P_
     +18.743  scan_in[8] -> u_lane2/u_decoder.block_context[4]$_DFFE_PP_
     +18.806  u_lane2/u_decoder.u_packet_queue.port[5]$_DFFE_PP_ -> scan_out[11]
     +18.809  scan_in[13] -> u_lane3/u_decoder.blk_ready$_SDFFE_PP0P_
     +18.816  scan_in[11] -> u_lane2/u_decoder.u_packet_queue.ring[1][4]$_DFFE_PP_

shift mode, fast corner, setup, path group path::

      +6.289  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +6.571  u_register_port.command_data[5]$_DFFE_PP_ -> u_register_file.command_data[5]$_DFFE_PP_
      +6.576  u_register_port.command_address[2]$_DFFE_PP_ -> u_register_file.command_address[2]$_DFFE_PP_
      +6.585  u_register_port.command_address[4]$_DFFE_PP_ -> u_register_file.command_address[4]$_DFFE_PP_
      +6.586  u_register_port.command_data[1]$_DFFE_PP_ -> u_register_file.command_data[1]$_DFFE_PP_

shift mode, fast corner, setup, path group reg_clk::

     +19.468  u_register_port.reg_read_data[3]$_DFFE_PP0P_ -> reg_read_data[3]
     +19.470  u_register_port.reg_read_data[15]$_DFFE_PP0P_ -> reg_read_data[15]
     +19.471  reg_address[3] -> u_register_port.command_address[3]$_DFFE_PP_
     +19.471  u_register_port.command_address[2]$_DFFE_PP_ -> scan_out[19]
     +19.471  u_register_port.reg_read_data[0]$_DFFE_PP0P_ -> reg_read_data[0]

shift mode, fast corner, hold, path group clk::

      +0.019  g_lane[1].u_ingress.u_read_queue.entries[5][9]$_DFFE_PP_ -> scan_out[16]
      +0.035  g_lane[2].u_station.bin_ready$_DFF_PP0_ -> bin2_ready
      +0.053  g_lane[1].u_station.illegal_event$_DFF_PP0_ -> scan_out[17]
      +0.084  g_lane[1].u_station.bin_ready$_DFF_PP0_ -> bin1_ready
      +0.085  g_lane[0].u_station.bin_ready$_DFF_PP0_ -> bin0_ready

shift mode, fast corner, hold, path group reg_clk::

      +0.168  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_register_port.reg_read_data[13]$_DFFE_PP0P_
      +0.172  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[17]$_DFFE_PP0P_
      +0.176  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.u_ack_sync.data_out$_DFF_PP0_
      +0.177  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.u_ack_sync.data_out$_DFF_PP0_
      +0.178  u_register_port.u_ack_sync.data_out$_DFF_PP0_ -> u_register_port.command_address[5]$_DFFE_PP_

