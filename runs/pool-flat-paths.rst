Flat timing: the five worst paths of each path group
====================================================

.. Made by scripts/flat_paths.py from the flat timing reports of make pool-flat.

func mode, slow corner, setup, path group asynchronous::

      +1.040  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_table_port.read_capture$_DFF_PP0_
      +1.040  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_output_merge.merged_block_end[1]$_DFF_PP0_
      +1.040  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_output_merge.merged_block_end[2]$_DFF_PP0_
      +1.044  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_table_port.ram_a_enable$_DFF_PP0_
      +1.045  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_table_port.ram_b_address[4]$_DFFE_PP0P_

func mode, slow corner, setup, path group clk::

      +0.153  g_bank[3].u_arbiter.return_lanes[3]$_DFF_PP0_ -> g_lane[3].u_return.rd_data[5]$_DFFE_PP_
      +0.182  g_bank[3].u_arbiter.return_lanes[2]$_DFF_PP0_ -> g_lane[2].u_return.rd_data[48]$_DFFE_PP_
      +0.219  u_block_manager.u_ready_queue.entries[124]$_DFFE_PP_ -> u_block_manager.u_block_dispatch.blk_context[4]$_DFFE_PP_
      +0.219  u_block_manager.u_ready_queue.entries[124]$_DFFE_PP_ -> u_block_manager.u_block_dispatch.slot_context[4]$_DFFE_PP_
      +0.225  u_block_manager.u_block_dispatch.slot_context[25]$_DFFE_PP_ -> u_block_manager.u_ready_queue.entries[28]$_DFFE_PP_

func mode, slow corner, setup, path group path::

      +4.059  rst_n -> _28963_/A0
      +4.513  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +4.936  u_register_port.command_data[4]$_DFFE_PP_ -> u_register_file.command_data[4]$_DFFE_PP_
      +4.945  u_register_port.command_data[2]$_DFFE_PP_ -> u_register_file.command_data[2]$_DFFE_PP_
      +4.968  u_register_port.command_data[5]$_DFFE_PP_ -> u_register_file.command_data[5]$_DFFE_PP_

func mode, slow corner, setup, path group reg_clk::

     +18.980  u_register_port.command_data[2]$_DFFE_PP_ -> scan_out[19]
     +18.993  u_register_port.reg_read_data[28]$_DFFE_PP0P_ -> reg_read_data[28]
     +19.000  u_register_port.reg_read_data[23]$_DFFE_PP0P_ -> reg_read_data[23]
     +19.002  u_register_port.reg_ack$_DFFE_PP0P_ -> reg_ack
     +19.021  u_register_port.reg_read_data[5]$_DFFE_PP0P_ -> reg_read_data[5]

func mode, slow corner, hold, path group asynchronous::

      +0.879  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[1].u_arbiter.above_last[5]$_DFFE_PP0P_
      +0.879  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[1].u_arbiter.above_last[6]$_DFFE_PP0P_
      +0.994  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[1].u_arbiter.above_last[1]$_DFFE_PP0P_
      +0.995  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[0].u_arbiter.above_last[2]$_DFFE_PP0P_
      +0.995  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[0].u_arbiter.above_last[4]$_DFFE_PP0P_

func mode, slow corner, hold, path group clk::

      +0.282  u_write_select.bank_write_data[61]$_DFF_P_ -> u_bank3.u_sram
      +0.317  u_write_select.bank_write_data[58]$_DFF_P_ -> u_bank7.u_sram
      +0.320  scan_in[18] -> u_block_manager.u_context_engine.fill_column[224]$_DFFE_PP0P_
      +0.330  scan_in[17] -> u_block_manager.u_context_engine.fill_column[221]$_DFFE_PP0P_
      +0.330  u_write_select.bank_write_data[60]$_DFF_P_ -> u_bank7.u_sram

func mode, slow corner, hold, path group reg_clk::

      +0.452  scan_in[19] -> u_register_port.command_address[6]$_DFFE_PP_
      +0.485  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[4]$_DFFE_PP0P_
      +0.492  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_reg_reset_sync.release_stages[1]$_DFF_PN0_
      +0.499  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[5]$_DFFE_PP0P_

func mode, fast corner, setup, path group asynchronous::

      +4.039  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_table_port.ram_a_enable$_DFF_PP0_
      +4.039  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_table_port.ram_b_address[4]$_DFFE_PP0P_
      +4.044  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_table_port.read_capture$_DFF_PP0_
      +4.044  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_output_merge.merged_block_end[1]$_DFF_PP0_
      +4.044  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_output_merge.merged_block_end[2]$_DFF_PP0_

func mode, fast corner, setup, path group clk::

      +1.897  out_ready -> u_output_merge.packet_good_event$_DFF_PP0_
      +1.900  out_ready -> u_output_merge.packet_failed_event$_DFF_PP0_
      +1.905  u_output_merge.u_output.out_data[36]$_DFFE_PP0P_ -> out_data[27]
      +1.914  u_output_merge.u_output.out_data[27]$_DFFE_PP0P_ -> out_data[18]
      +1.921  u_output_merge.u_output.out_data[10]$_DFFE_PP0P_ -> out_data[1]

func mode, fast corner, setup, path group path::

      +5.409  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +5.584  u_register_port.command_data[4]$_DFFE_PP_ -> u_register_file.command_data[4]$_DFFE_PP_
      +5.587  u_register_port.command_data[2]$_DFFE_PP_ -> u_register_file.command_data[2]$_DFFE_PP_
      +5.594  u_register_port.command_data[5]$_DFFE_PP_ -> u_register_file.command_data[5]$_DFFE_PP_
      +5.594  u_register_port.command_data[6]$_DFFE_PP_ -> u_register_file.command_data[6]$_DFFE_PP_

func mode, fast corner, setup, path group reg_clk::

     +19.475  u_register_port.command_data[2]$_DFFE_PP_ -> scan_out[19]
     +19.477  u_register_port.reg_ack$_DFFE_PP0P_ -> reg_ack
     +19.481  u_register_port.reg_read_data[28]$_DFFE_PP0P_ -> reg_read_data[28]
     +19.482  u_register_port.reg_read_data[23]$_DFFE_PP0P_ -> reg_read_data[23]
     +19.490  u_register_port.reg_read_data[27]$_DFFE_PP0P_ -> reg_read_data[27]

func mode, fast corner, hold, path group asynchronous::

      +0.306  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[1].u_arbiter.above_last[5]$_DFFE_PP0P_
      +0.306  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[1].u_arbiter.above_last[6]$_DFFE_PP0P_
      +0.355  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[1].u_arbiter.above_last[1]$_DFFE_PP0P_
      +0.356  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[0].u_arbiter.above_last[2]$_DFFE_PP0P_
      +0.356  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_bank[0].u_arbiter.above_last[4]$_DFFE_PP0P_

func mode, fast corner, hold, path group clk::

      +0.097  u_lane0/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane0/u_decoder.u_buffer.g_row[5].row_word[57]$_DFF_P_
      +0.097  u_lane1/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane1/u_decoder.u_buffer.g_row[5].row_word[57]$_DFF_P_
      +0.097  u_lane2/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane2/u_decoder.u_buffer.g_row[5].row_word[57]$_DFF_P_
      +0.097  u_lane3/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane3/u_decoder.u_buffer.g_row[5].row_word[57]$_DFF_P_
      +0.099  u_block_manager.u_context_engine.fill_column[328]$_DFFE_PP0P_ -> scan_out[16]

func mode, fast corner, hold, path group reg_clk::

      +0.165  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[4]$_DFFE_PP0P_
      +0.172  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_reg_reset_sync.release_stages[1]$_DFF_PN0_
      +0.174  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[5]$_DFFE_PP0P_
      +0.175  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.u_ack_sync.data_out$_DFF_PP0_

shift mode, slow corner, setup, path group clk::

     +16.772  u_lane2/u_decoder.block_context[3]$_DFFE_PP_ -> scan_out[8]
     +16.881  u_lane3/u_decoder.u_packet_queue.ring[1][5]$_DFFE_PP_ -> scan_out[14]
     +16.890  u_lane1/u_decoder.u_packet_queue.ring[1][5]$_DFFE_PP_ -> scan_out[6]
     +17.009  u_lane1/u_decoder.block_context[3]$_DFFE_PP_ -> scan_out[4]
     +17.062  u_lane0/u_decoder.block_context[3]$_DFFE_PP_ -> scan_out[0]

shift mode, slow corner, setup, path group path::

      +4.513  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +4.936  u_register_port.command_data[4]$_DFFE_PP_ -> u_register_file.command_data[4]$_DFFE_PP_
      +4.945  u_register_port.command_data[2]$_DFFE_PP_ -> u_register_file.command_data[2]$_DFFE_PP_
      +4.968  u_register_port.command_data[5]$_DFFE_PP_ -> u_register_file.command_data[5]$_DFFE_PP_
      +4.969  u_register_port.command_data[6]$_DFFE_PP_ -> u_register_file.command_data[6]$_DFFE_PP_

shift mode, slow corner, setup, path group reg_clk::

     +18.980  u_register_port.command_data[2]$_DFFE_PP_ -> scan_out[19]
     +18.993  u_register_port.reg_read_data[28]$_DFFE_PP0P_ -> reg_read_data[28]
     +19.000  u_register_port.reg_read_data[23]$_DFFE_PP0P_ -> reg_read_data[23]
     +19.002  u_register_port.reg_ack$_DFFE_PP0P_ -> reg_ack
     +19.021  u_register_port.reg_read_data[5]$_DFFE_PP0P_ -> reg_read_data[5]

shift mode, slow corner, hold, path group clk::

      +0.281  u_write_select.bank_write_data[61]$_DFF_P_ -> u_bank3.u_sram
      +0.317  u_write_select.bank_write_data[58]$_DFF_P_ -> u_bank7.u_sram
      +0.320  scan_in[18] -> u_block_manager.u_context_engine.fill_column[224]$_DFFE_PP0P_
      +0.330  scan_in[17] -> u_block_manager.u_context_engine.fill_column[221]$_DFFE_PP0P_
      +0.330  u_write_select.bank_write_data[60]$_DFF_P_ -> u_bank7.u_sram

shift mode, slow corner, hold, path group reg_clk::

      +0.452  scan_in[19] -> u_register_port.command_address[6]$_DFFE_PP_
      +0.485  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[4]$_DFFE_PP0P_
      +0.492  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_reg_reset_sync.release_stages[1]$_DFF_PN0_
      +0.499  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[5]$_DFFE_PP0P_

shift mode, fast corner, setup, path group clk::

     +18.674  u_lane2/u_decoder.block_context[3]$_DFFE_PP_ -> scan_out[8]
     +18.707  u_lane1/u_decoder.u_packet_queue.ring[1][5]$_DFFE_PP_ -> scan_out[6]
     +18.718  u_lane3/u_decoder.u_packet_queue.ring[1][5]$_DFFE_PP_ -> scan_out[14]
     +18.768  u_lane1/u_decoder.block_context[3]$_DFFE_PP_ -> scan_out[4]
     +18.801  u_lane0/u_decoder.block_context[3]$_DFFE_PP_ -> scan_out[0]

shift mode, fast corner, setup, path group path::

      +5.409  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +5.584  u_register_port.command_data[4]$_DFFE_PP_ -> u_register_file.command_data[4]$_DFFE_PP_
      +5.587  u_register_port.command_data[2]$_DFFE_PP_ -> u_register_file.command_data[2]$_DFFE_PP_
      +5.594  u_register_port.command_data[5]$_DFFE_PP_ -> u_register_file.command_data[5]$_DFFE_PP_
      +5.594  u_register_port.command_data[6]$_DFFE_PP_ -> u_register_file.command_data[6]$_DFFE_PP_

shift mode, fast corner, setup, path group reg_clk::

     +19.475  u_register_port.command_data[2]$_DFFE_PP_ -> scan_out[19]
     +19.477  u_register_port.reg_ack$_DFFE_PP0P_ -> reg_ack
     +19.481  u_register_port.reg_read_data[28]$_DFFE_PP0P_ -> reg_read_data[28]
     +19.482  u_register_port.reg_read_data[23]$_DFFE_PP0P_ -> reg_read_data[23]
     +19.490  u_register_port.reg_read_data[27]$_DFFE_PP0P_ -> reg_read_data[27]

shift mode, fast corner, hold, path group clk::

      +0.097  u_lane0/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane0/u_decoder.u_buffer.g_row[5].row_word[57]$_DFF_P_
      +0.097  u_lane1/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane1/u_decoder.u_buffer.g_row[5].row_word[57]$_DFF_P_
      +0.097  u_lane2/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane2/u_decoder.u_buffer.g_row[5].row_word[57]$_DFF_P_
      +0.097  u_lane3/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane3/u_decoder.u_buffer.g_row[5].row_word[57]$_DFF_P_
      +0.099  u_block_manager.u_context_engine.fill_column[328]$_DFFE_PP0P_ -> scan_out[16]

shift mode, fast corner, hold, path group reg_clk::

      +0.165  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[4]$_DFFE_PP0P_
      +0.172  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_reg_reset_sync.release_stages[1]$_DFF_PN0_
      +0.174  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[5]$_DFFE_PP0P_
      +0.175  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.u_ack_sync.data_out$_DFF_PP0_

