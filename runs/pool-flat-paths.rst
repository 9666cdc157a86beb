Flat timing: the five worst paths of each path group
====================================================

.. Made by scripts/flat_paths.py from the flat timing reports of make pool-flat.

func mode, slow corner, setup, path group asynchronous::

      +2.889  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_output_merge.current[0]$_DFFE_PP0P_
      +2.906  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.discard_event$_DFF_PP0_
      +2.906  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_output_merge.first_choice[1]$_DFFE_PP0P_
      +2.953  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_file.discarded_symbols[4]$_DFFE_PP0P_
      +2.953  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_file.discarded_symbols[8]$_DFFE_PP0P_

func mode, slow corner, setup, path group clk::

      +0.315  g_bank[6].u_arbiter.return_lanes[1]$_DFF_PP0_ -> g_lane[1].u_return.rd_data[3]$_DFFE_PP_
      +0.350  u_block_manager.u_block_dispatch.slot_context[8]$_DFFE_PP_ -> u_block_manager.u_ready_queue.entries[467]$_DFFE_PP_
      +0.404  u_block_manager.u_context_engine.lookup_context[2]$_DFFE_PP_ -> u_block_manager.u_context_engine.seen_fill_column[2]$_DFFE_PP_
      +0.424  u_block_manager.u_block_dispatch.slot_context[20]$_DFFE_PP_ -> u_block_manager.u_block_dispatch.slot_context[18]$_DFFE_PP_
      +0.426  u_block_manager.u_context_engine.lookup_context[2]$_DFFE_PP_ -> u_block_manager.u_context_engine.seen_fill_column[0]$_DFFE_PP_

func mode, slow corner, setup, path group path::

      +4.520  rst_n -> _29025_/A1
      +5.561  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +5.812  u_register_port.command_address[5]$_DFFE_PP_ -> u_register_file.command_address[5]$_DFFE_PP_
      +5.859  u_register_file.read_result[1]$_DFFE_PP0P_ -> u_register_port.reg_read_data[1]$_DFFE_PP0P_
      +5.885  u_register_file.read_result[4]$_DFFE_PP0P_ -> u_register_port.reg_read_data[4]$_DFFE_PP0P_

func mode, slow corner, setup, path group reg_clk::

     +18.847  u_register_port.reg_read_data[18]$_DFFE_PP0P_ -> reg_read_data[18]
     +18.850  u_register_port.command_address[5]$_DFFE_PP_ -> scan_out[19]
     +18.887  u_register_port.reg_read_data[25]$_DFFE_PP0P_ -> reg_read_data[25]
     +18.897  reg_address[7] -> u_register_port.command_address[7]$_DFFE_PP_
     +18.912  u_register_port.reg_read_data[0]$_DFFE_PP0P_ -> reg_read_data[0]

func mode, slow corner, hold, path group asynchronous::

      +0.936  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[13]$_DFFE_PP0P_
      +0.937  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[12]$_DFFE_PP0P_
      +0.938  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[18]$_DFFE_PP0P_
      +0.938  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[19]$_DFFE_PP0P_
      +1.033  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[23]$_DFFE_PP0P_

func mode, slow corner, hold, path group clk::

      +0.255  u_block_manager.u_table_port.ram_b_write_data[9]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.267  u_block_manager.u_table_port.ram_b_write_data[8]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.272  u_block_manager.u_table_port.ram_b_write_data[13]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.275  u_block_manager.u_table_port.ram_b_write_data[17]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.279  u_block_manager.u_table_port.ram_b_write_data[14]$_DFFE_PP_ -> u_context_ram.u_sram

func mode, slow corner, hold, path group reg_clk::

      +0.494  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.u_ack_sync.data_out$_DFF_PP0_
      +0.495  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_reg_reset_sync.release_stages[0]$_DFF_PN0_
      +0.501  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_register_port.command_address[1]$_DFFE_PP_
      +0.503  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_reg_reset_sync.release_stages[1]$_DFF_PN0_
      +0.508  scan_in[19] -> u_register_port.command_write$_DFFE_PP_

func mode, fast corner, setup, path group asynchronous::

      +5.313  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_file.discarded_symbols[0]$_DFFE_PP0P_
      +5.313  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_file.discarded_symbols[4]$_DFFE_PP0P_
      +5.313  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_file.discarded_symbols[8]$_DFFE_PP0P_
      +5.314  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_file.discarded_symbols[1]$_DFFE_PP0P_
      +5.315  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_file.discarded_symbols[5]$_DFFE_PP0P_

func mode, fast corner, setup, path group clk::

      +2.574  bin0_sf[0] -> g_lane[0].u_station.beats_left[10]$_DFFE_PP_
      +2.591  bin0_sf[0] -> g_lane[0].u_station.beats_left[9]$_DFFE_PP_
      +2.631  bin0_sf[0] -> g_lane[0].u_station.beats_left[8]$_DFFE_PP_
      +2.646  bin3_sf[0] -> g_lane[3].u_station.beats_left[10]$_DFFE_PP_
      +2.649  bin1_sf[1] -> g_lane[1].u_station.beats_left[8]$_DFFE_PP_

func mode, fast corner, setup, path group path::

      +5.925  rst_n -> _29025_/A1
      +6.436  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +6.545  u_register_port.command_address[5]$_DFFE_PP_ -> u_register_file.command_address[5]$_DFFE_PP_
      +6.561  u_register_file.read_result[1]$_DFFE_PP0P_ -> u_register_port.reg_read_data[1]$_DFFE_PP0P_
      +6.571  u_register_port.command_data[7]$_DFFE_PP_ -> u_register_file.command_data[7]$_DFFE_PP_

func mode, fast corner, setup, path group reg_clk::

     +19.435  u_register_port.command_address[5]$_DFFE_PP_ -> scan_out[19]
     +19.435  u_register_port.reg_read_data[18]$_DFFE_PP0P_ -> reg_read_data[18]
     +19.447  u_register_port.reg_read_data[25]$_DFFE_PP0P_ -> reg_read_data[25]
     +19.454  reg_address[7] -> u_register_port.command_address[7]$_DFFE_PP_
     +19.454  u_register_port.reg_read_data[0]$_DFFE_PP0P_ -> reg_read_data[0]

func mode, fast corner, hold, path group asynchronous::

      +0.334  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[13]$_DFFE_PP0P_
      +0.335  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[12]$_DFFE_PP0P_
      +0.335  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[18]$_DFFE_PP0P_
      +0.335  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[19]$_DFFE_PP0P_
      +0.370  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[23]$_DFFE_PP0P_

func mode, fast corner, hold, path group clk::

      +0.101  u_lane0/u_decoder.u_deinterleaver.llr[24]$_DFF_P_ -> u_lane0/u_decoder.u_buffer.g_row[4].row_word[40]$_DFF_P_
      +0.101  u_lane1/u_decoder.u_deinterleaver.llr[24]$_DFF_P_ -> u_lane1/u_decoder.u_buffer.g_row[4].row_word[40]$_DFF_P_
      +0.101  u_lane2/u_decoder.u_deinterleaver.llr[24]$_DFF_P_ -> u_lane2/u_decoder.u_buffer.g_row[4].row_word[40]$_DFF_P_
      +0.101  u_lane3/u_decoder.u_deinterleaver.issue$_SDFFE_PP0P_ -> u_lane3/u_decoder.u_buffer.g_row[0].row_word[25]$_DFF_P_
      +0.101  u_lane3/u_decoder.u_deinterleaver.llr[24]$_DFF_P_ -> u_lane3/u_decoder.u_buffer.g_row[4].row_word[40]$_DFF_P_

func mode, fast corner, hold, path group reg_clk::

      +0.170  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.u_ack_sync.data_out$_DFF_PP0_
      +0.172  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_reg_reset_sync.release_stages[0]$_DFF_PN0_
      +0.174  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_register_port.command_address[1]$_DFFE_PP_
      +0.176  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_reg_reset_sync.release_stages[1]$_DFF_PN0_
      +0.177  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[5]$_DFFE_PP0P_

shift mode, slow corner, setup, path group clk::

     +16.737  u_lane1/u_decoder.block_context[2]$_DFFE_PP_ -> scan_out[4]
     +16.856  u_lane1/u_decoder.request_column[1]$_SDFFE_PP0P_ -> scan_out[5]
     +16.977  u_lane3/u_decoder.u_packet_queue.port[14]$_DFFE_PP_ -> scan_out[15]
     +16.993  u_lane1/u_decoder.u_packet_queue.ring[1][5]$_DFFE_PP_ -> scan_out[6]
     +17.000  u_lane0/u_decoder.request_column[1]$_SDFFE_PP0P_ -> scan_out[1]

shift mode, slow corner, setup, path group path::

      +5.561  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +5.812  u_register_port.command_address[5]$_DFFE_PP_ -> u_register_file.command_address[5]$_DFFE_PP_
      +5.859  u_register_file.read_result[1]$_DFFE_PP0P_ -> u_register_port.reg_read_data[1]$_DFFE_PP0P_
      +5.885  u_register_file.read_result[4]$_DFFE_PP0P_ -> u_register_port.reg_read_data[4]$_DFFE_PP0P_
      +5.896  u_register_port.command_data[7]$_DFFE_PP_ -> u_register_file.command_data[7]$_DFFE_PP_

shift mode, slow corner, setup, path group reg_clk::

     +18.847  u_register_port.reg_read_data[18]$_DFFE_PP0P_ -> reg_read_data[18]
     +18.850  u_register_port.command_address[5]$_DFFE_PP_ -> scan_out[19]
     +18.887  u_register_port.reg_read_data[25]$_DFFE_PP0P_ -> reg_read_data[25]
     +18.897  reg_address[7] -> u_register_port.command_address[7]$_DFFE_PP_
     +18.912  u_register_port.reg_read_data[0]$_DFFE_PP0P_ -> reg_read_data[0]

shift mode, slow corner, hold, path group clk::

      +0.255  u_block_manager.u_table_port.ram_b_write_data[9]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.267  u_block_manager.u_table_port.ram_b_write_data[8]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.272  u_block_manager.u_table_port.ram_b_write_data[13]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.275  u_block_manager.u_table_port.ram_b_write_data[17]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.279  u_block_manager.u_table_port.ram_b_write_data[14]$_DFFE_PP_ -> u_context_ram.u_sram

shift mode, slow corner, hold, path group reg_clk::

      +0.494  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.u_ack_sync.data_out$_DFF_PP0_
      +0.495  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_reg_reset_sync.release_stages[0]$_DFF_PN0_
      +0.501  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_register_port.command_address[1]$_DFFE_PP_
      +0.503  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_reg_reset_sync.release_stages[1]$_DFF_PN0_
      +0.508  scan_in[19] -> u_register_port.command_write$_DFFE_PP_

shift mode, fast corner, setup, path group clk::

     +18.682  u_lane1/u_decoder.block_context[2]$_DFFE_PP_ -> scan_out[4]
     +18.718  u_lane1/u_decoder.request_column[1]$_SDFFE_PP0P_ -> scan_out[5]
     +18.745  u_lane0/u_decoder.request_column[1]$_SDFFE_PP0P_ -> scan_out[1]
     +18.745  u_lane3/u_decoder.block_context[2]$_DFFE_PP_ -> scan_out[12]
     +18.745  u_lane3/u_decoder.u_packet_queue.port[14]$_DFFE_PP_ -> scan_out[15]

shift mode, fast corner, setup, path group path::

      +6.436  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +6.545  u_register_port.command_address[5]$_DFFE_PP_ -> u_register_file.command_address[5]$_DFFE_PP_
      +6.561  u_register_file.read_result[1]$_DFFE_PP0P_ -> u_register_port.reg_read_data[1]$_DFFE_PP0P_
      +6.571  u_register_port.command_data[7]$_DFFE_PP_ -> u_register_file.command_data[7]$_DFFE_PP_
      +6.572  u_register_port.command_write$_DFFE_PP_ -> u_register_file.command_write$_DFFE_PP_

shift mode, fast corner, setup, path group reg_clk::

     +19.435  u_register_port.command_address[5]$_DFFE_PP_ -> scan_out[19]
     +19.435  u_register_port.reg_read_data[18]$_DFFE_PP0P_ -> reg_read_data[18]
     +19.447  u_register_port.reg_read_data[25]$_DFFE_PP0P_ -> reg_read_data[25]
     +19.454  reg_address[7] -> u_register_port.command_address[7]$_DFFE_PP_
     +19.454  u_register_port.reg_read_data[0]$_DFFE_PP0P_ -> reg_read_data[0]

shift mode, fast corner, hold, path group clk::

      +0.101  u_lane0/u_decoder.u_deinterleaver.llr[24]$_DFF_P_ -> u_lane0/u_decoder.u_buffer.g_row[4].row_word[40]$_DFF_P_
      +0.101  u_lane1/u_decoder.u_deinterleaver.llr[24]$_DFF_P_ -> u_lane1/u_decoder.u_buffer.g_row[4].row_word[40]$_DFF_P_
      +0.101  u_lane2/u_decoder.u_deinterleaver.llr[24]$_DFF_P_ -> u_lane2/u_decoder.u_buffer.g_row[4].row_word[40]$_DFF_P_
      +0.101  u_lane3/u_decoder.u_deinterleaver.issue$_SDFFE_PP0P_ -> u_lane3/u_decoder.u_buffer.g_row[0].row_word[25]$_DFF_P_
      +0.101  u_lane3/u_decoder.u_deinterleaver.llr[24]$_DFF_P_ -> u_lane3/u_decoder.u_buffer.g_row[4].row_word[40]$_DFF_P_

shift mode, fast corner, hold, path group reg_clk::

      +0.170  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.u_ack_sync.data_out$_DFF_PP0_
      +0.172  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_reg_reset_sync.release_stages[0]$_DFF_PN0_
      +0.174  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_register_port.command_address[1]$_DFFE_PP_
      +0.176  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_reg_reset_sync.release_stages[1]$_DFF_PN0_
      +0.177  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[5]$_DFFE_PP0P_

