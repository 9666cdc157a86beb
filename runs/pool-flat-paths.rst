Flat timing: the five worst paths of each path group
====================================================

.. Made by scripts/flat_paths.py from the flat timing reports of make pool-flat.

func mode, slow corner, setup, path group asynchronous::

      +2.503  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[1].u_arbiter.return_lanes[1]$_DFF_PP0_
      +2.509  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[3].u_arbiter.bank_enable$_DFF_PP0_
      +2.513  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[1].u_arbiter.return_lanes[2]$_DFF_PP0_
      +2.515  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[2].u_arbiter.latched_lanes[2]$_DFF_PP0_
      +2.515  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[2].u_arbiter.return_lanes[2]$_DFF_PP0_

func mode, slow corner, setup, path group clk::

      +0.232  u_block_manager.u_ready_queue.entries[49]$_DFFE_PP_ -> u_block_manager.u_block_dispatch.slot_context[7]$_DFFE_PP_
      +0.351  u_block_manager.u_ready_queue.entries[49]$_DFFE_PP_ -> u_block_manager.u_block_dispatch.blk_context[21]$_DFFE_PP_
      +0.403  u_block_manager.u_ready_queue.entries[49]$_DFFE_PP_ -> u_block_manager.u_block_dispatch.blk_header[3]$_DFFE_PP_
      +0.404  u_block_manager.u_ready_queue.entries[49]$_DFFE_PP_ -> u_block_manager.u_block_dispatch.slot_context[21]$_DFFE_PP_
      +0.409  u_block_manager.u_block_dispatch.slot_context[5]$_DFFE_PP_ -> u_block_manager.u_block_dispatch.blk_context[8]$_DFFE_PP_

func mode, slow corner, setup, path group path::

      +4.919  rst_n -> _29925_/A1
      +5.728  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +5.928  u_register_port.command_data[0]$_DFFE_PP_ -> u_register_file.command_data[0]$_DFFE_PP_
      +5.951  u_register_file.read_result[31]$_DFFE_PP_ -> u_register_port.reg_read_data[31]$_DFFE_PP0P_
      +5.951  u_register_file.read_result[8]$_DFFE_PP_ -> u_register_port.reg_read_data[8]$_DFFE_PP0P_

func mode, slow corner, setup, path group reg_clk::

     +18.965  u_register_port.reg_read_data[27]$_DFFE_PP0P_ -> reg_read_data[27]
     +18.969  u_register_port.reg_read_data[22]$_DFFE_PP0P_ -> reg_read_data[22]
     +19.005  u_register_port.command_address[6]$_DFFE_PP_ -> scan_out[19]
     +19.010  u_register_port.reg_read_data[19]$_DFFE_PP0P_ -> reg_read_data[19]
     +19.011  u_register_port.reg_read_data[8]$_DFFE_PP0P_ -> reg_read_data[8]

func mode, slow corner, hold, path group asynchronous::

      +0.875  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_ready_queue.incoming_valid[3]$_DFF_PP0_
      +0.881  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[1].u_ingress.wr_ready$_DFF_PP0_
      +0.884  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[3].u_ingress.u_grant_queue.head_valid$_DFF_PP0_
      +0.948  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[2].u_station.u_lane_buffer.in_ready$_DFF_PP0_
      +0.948  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[2].u_station.u_lane_buffer.write_pointer$_DFF_PP0_

func mode, slow corner, hold, path group clk::

      +0.327  u_write_select.bank_write_data[63]$_DFF_P_ -> u_bank7.u_sram
      +0.342  u_block_manager.u_table_port.ram_b_write_data[0]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.353  g_lane[3].u_done_stage.out_data[8]$_DFFE_PP_ -> lane_rst_n[3]$_DFF_PP0_
      +0.353  u_block_manager.u_table_port.ram_b_write_data[18]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.355  u_write_select.bank_write_data[62]$_DFF_P_ -> u_bank7.u_sram

func mode, slow corner, hold, path group reg_clk::

      +0.459  reg_req -> u_register_port.request_level$_DFF_P_
      +0.460  scan_in[19] -> u_register_port.request_level$_DFF_P_
      +0.494  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[22]$_DFFE_PP0P_
      +0.503  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.command_address[7]$_DFFE_PP_
      +0.515  u_register_port.reg_read_data[14]$_DFFE_PP0P_ -> reg_read_data[14]

func mode, fast corner, setup, path group asynchronous::

      +5.192  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[3].u_arbiter.bank_enable$_DFF_PP0_
      +5.195  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[1].u_arbiter.return_lanes[1]$_DFF_PP0_
      +5.196  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[1].u_arbiter.return_lanes[2]$_DFF_PP0_
      +5.198  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[2].u_arbiter.latched_lanes[2]$_DFF_PP0_
      +5.198  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[2].u_arbiter.return_lanes[2]$_DFF_PP0_

func mode, fast corner, setup, path group clk::

      +2.758  bin1_sf[0] -> g_lane[1].u_station.bin_ready$_DFF_PP0_
      +2.763  bin1_sf[0] -> g_lane[1].u_station.u_lane_buffer.count[1]$_DFFE_PP0P_
      +2.771  bin0_sf[2] -> g_lane[0].u_station.bin_ready$_DFF_PP0_
      +2.772  bin1_sf[0] -> g_lane[1].u_station.u_lane_buffer.in_ready$_DFF_PP0_
      +2.779  bin2_sf[0] -> g_lane[2].u_station.beats_left[10]$_DFFE_PP_

func mode, fast corner, setup, path group path::

      +6.097  rst_n -> _29925_/A1
      +6.498  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +6.581  u_register_port.command_data[0]$_DFFE_PP_ -> u_register_file.command_data[0]$_DFFE_PP_
      +6.589  u_register_file.read_result[8]$_DFFE_PP_ -> u_register_port.reg_read_data[8]$_DFFE_PP0P_
      +6.591  u_register_port.command_address[6]$_DFFE_PP_ -> u_register_file.command_address[6]$_DFFE_PP_

func mode, fast corner, setup, path group reg_clk::

     +19.472  u_register_port.reg_read_data[27]$_DFFE_PP0P_ -> reg_read_data[27]
     +19.473  u_register_port.reg_read_data[22]$_DFFE_PP0P_ -> reg_read_data[22]
     +19.482  u_register_port.command_address[6]$_DFFE_PP_ -> scan_out[19]
     +19.485  u_register_port.reg_read_data[8]$_DFFE_PP0P_ -> reg_read_data[8]
     +19.487  u_register_port.reg_read_data[19]$_DFFE_PP0P_ -> reg_read_data[19]

func mode, fast corner, hold, path group asynchronous::

      +0.296  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[1].u_ingress.wr_ready$_DFF_PP0_
      +0.305  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[3].u_ingress.u_grant_queue.head_valid$_DFF_PP0_
      +0.305  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_ready_queue.incoming_valid[3]$_DFF_PP0_
      +0.327  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[2].u_station.u_lane_buffer.in_ready$_DFF_PP0_
      +0.327  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[2].u_station.u_lane_buffer.write_pointer$_DFF_PP0_

func mode, fast corner, hold, path group clk::

      +0.106  u_block_manager.u_table_port.ram_b_write_data[31]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.108  u_lane0/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane0/u_decoder.u_buffer.g_row[4].row_word[22]$_DFF_P_
      +0.108  u_lane1/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane1/u_decoder.u_buffer.g_row[4].row_word[22]$_DFF_P_
      +0.108  u_lane2/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane2/u_decoder.u_buffer.g_row[4].row_word[22]$_DFF_P_
      +0.108  u_lane3/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane3/u_decoder.u_buffer.g_row[4].row_word[22]$_DFF_P_

func mode, fast corner, hold, path group reg_clk::

      +0.168  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[22]$_DFFE_PP0P_
      +0.169  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.command_address[7]$_DFFE_PP_
      +0.178  u_register_port.reg_read_data[14]$_DFFE_PP0P_ -> reg_read_data[14]
      +0.179  u_register_port.command_address[4]$_DFFE_PP_ -> u_register_port.command_address[1]$_DFFE_PP_
      +0.180  u_register_port.reg_read_data[0]$_DFFE_PP0P_ -> reg_read_data[0]

shift mode, slow corner, setup, path group clk::

     +17.204  u_lane1/u_decoder.u_packet_queue.port[5]$_DFFE_PP_ -> scan_out[7]
     +17.211  u_lane1/u_decoder.block_half$_DFFE_PP_ -> scan_out[4]
     +17.231  u_lane1/u_decoder.request_column[1]$_SDFFE_PP0P_ -> scan_out[5]
     +17.360  u_lane3/u_decoder.u_packet_queue.ring[1][6]$_DFFE_PP_ -> scan_out[14]
     +17.365  u_lane0/u_decoder.request_column[1]$_SDFFE_PP0P_ -> scan_out[1]

shift mode, slow corner, setup, path group path::

      +5.728  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +5.928  u_register_port.command_data[0]$_DFFE_PP_ -> u_register_file.command_data[0]$_DFFE_PP_
      +5.951  u_register_file.read_result[31]$_DFFE_PP_ -> u_register_port.reg_read_data[31]$_DFFE_PP0P_
      +5.952  u_register_file.read_result[8]$_DFFE_PP_ -> u_register_port.reg_read_data[8]$_DFFE_PP0P_
      +5.957  u_register_file.read_result[9]$_DFFE_PP_ -> u_register_port.reg_read_data[9]$_DFFE_PP0P_

shift mode, slow corner, setup, path group reg_clk::

     +18.965  u_register_port.reg_read_data[27]$_DFFE_PP0P_ -> reg_read_data[27]
     +18.969  u_register_port.reg_read_data[22]$_DFFE_PP0P_ -> reg_read_data[22]
     +19.005  u_register_port.command_address[6]$_DFFE_PP_ -> scan_out[19]
     +19.010  u_register_port.reg_read_data[19]$_DFFE_PP0P_ -> reg_read_data[19]
     +19.011  u_register_port.reg_read_data[8]$_DFFE_PP0P_ -> reg_read_data[8]

shift mode, slow corner, hold, path group clk::

      +0.327  u_write_select.bank_write_data[63]$_DFF_P_ -> u_bank7.u_sram
      +0.342  u_block_manager.u_table_port.ram_b_write_data[0]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.353  g_lane[3].u_done_stage.out_data[8]$_DFFE_PP_ -> lane_rst_n[3]$_DFF_PP0_
      +0.353  u_block_manager.u_table_port.ram_b_write_data[18]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.355  u_write_select.bank_write_data[62]$_DFF_P_ -> u_bank7.u_sram

shift mode, slow corner, hold, path group reg_clk::

      +0.459  reg_req -> u_register_port.request_level$_DFF_P_
      +0.460  scan_in[19] -> u_register_port.request_level$_DFF_P_
      +0.494  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[22]$_DFFE_PP0P_
      +0.503  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.command_address[7]$_DFFE_PP_
      +0.515  u_register_port.reg_read_data[14]$_DFFE_PP0P_ -> reg_read_data[14]

shift mode, fast corner, setup, path group clk::

     +18.792  u_lane2/u_decoder.request_column[1]$_SDFFE_PP0P_ -> scan_out[9]
     +18.818  u_lane3/u_decoder.u_packet_queue.ring[1][6]$_DFFE_PP_ -> scan_out[14]
     +18.822  u_lane3/u_decoder.u_packet_queue.port[5]$_DFFE_PP_ -> scan_out[15]
     +18.846  u_lane3/u_decoder.request_column[1]$_SDFFE_PP0P_ -> scan_out[13]
     +18.861  u_lane2/u_decoder.u_packet_queue.port[5]$_DFFE_PP_ -> scan_out[11]

shift mode, fast corner, setup, path group path::

      +6.498  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +6.581  u_register_port.command_data[0]$_DFFE_PP_ -> u_register_file.command_data[0]$_DFFE_PP_
      +6.589  u_register_file.read_result[8]$_DFFE_PP_ -> u_register_port.reg_read_data[8]$_DFFE_PP0P_
      +6.591  u_register_file.read_result[31]$_DFFE_PP_ -> u_register_port.reg_read_data[31]$_DFFE_PP0P_
      +6.591  u_register_port.command_address[6]$_DFFE_PP_ -> u_register_file.command_address[6]$_DFFE_PP_

shift mode, fast corner, setup, path group reg_clk::

     +19.472  u_register_port.reg_read_data[27]$_DFFE_PP0P_ -> reg_read_data[27]
     +19.473  u_register_port.reg_read_data[22]$_DFFE_PP0P_ -> reg_read_data[22]
     +19.482  u_register_port.command_address[6]$_DFFE_PP_ -> scan_out[19]
     +19.485  u_register_port.reg_read_data[8]$_DFFE_PP0P_ -> reg_read_data[8]
     +19.487  u_register_port.reg_read_data[19]$_DFFE_PP0P_ -> reg_read_data[19]

shift mode, fast corner, hold, path group clk::

      +0.106  u_block_manager.u_table_port.ram_b_write_data[31]$_DFFE_PP_ -> u_context_ram.u_sram
      +0.108  u_lane0/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane0/u_decoder.u_buffer.g_row[4].row_word[22]$_DFF_P_
      +0.108  u_lane1/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane1/u_decoder.u_buffer.g_row[4].row_word[22]$_DFF_P_
      +0.108  u_lane2/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane2/u_decoder.u_buffer.g_row[4].row_word[22]$_DFF_P_
      +0.108  u_lane3/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane3/u_decoder.u_buffer.g_row[4].row_word[22]$_DFF_P_

shift mode, fast corner, hold, path group reg_clk::

      +0.168  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[22]$_DFFE_PP0P_
      +0.169  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.command_address[7]$_DFFE_PP_
      +0.178  u_register_port.reg_read_data[14]$_DFFE_PP0P_ -> reg_read_data[14]
      +0.179  u_register_port.command_address[4]$_DFFE_PP_ -> u_register_port.command_address[1]$_DFFE_PP_
      +0.180  u_register_port.reg_read_data[0]$_DFFE_PP0P_ -> reg_read_data[0]

