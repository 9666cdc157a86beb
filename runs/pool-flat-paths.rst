Flat timing: the five worst paths of each path group
====================================================

.. Made by scripts/flat_paths.py from the flat timing reports of make pool-flat.

func mode, slow corner, setup, path group asynchronous::

      +0.919  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[2].u_done_stage.in_ready$_DFF_PP0_
      +0.919  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_block_dispatch.blk_valid[2]$_DFFE_PP0P_
      +0.919  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_block_dispatch.done_ready[2]$_DFFE_PP0P_
      +1.020  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_block_dispatch.slot_busy[0]$_DFFE_PP0P_
      +1.151  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_file.packets_good[18]$_DFFE_PP0P_

func mode, slow corner, setup, path group clk::

      +0.180  u_block_manager.u_block_dispatch.slot_context[6]$_DFFE_PP_ -> u_block_manager.u_block_dispatch.slot_context[0]$_DFFE_PP_
      +0.183  u_block_manager.u_block_dispatch.slot_context[6]$_DFFE_PP_ -> u_block_manager.u_block_dispatch.blk_context[3]$_DFFE_PP_
      +0.184  u_block_manager.u_block_dispatch.slot_context[25]$_DFFE_PP_ -> u_block_manager.u_block_dispatch.blk_rate[6]$_DFFE_PP_
      +0.191  u_block_manager.u_block_dispatch.slot_context[6]$_DFFE_PP_ -> u_block_manager.u_block_dispatch.slot_context[3]$_DFFE_PP_
      +0.192  u_block_manager.u_ready_queue.count[0]$_DFF_PP0_ -> u_block_manager.u_ready_queue.entries[262]$_DFFE_PP_

func mode, slow corner, setup, path group path::

      +4.065  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +4.872  rst_n -> _28963_/A0
      +4.885  u_register_port.command_data[5]$_DFFE_PP_ -> u_register_file.command_data[5]$_DFFE_PP_
      +4.940  u_register_port.command_data[4]$_DFFE_PP_ -> u_register_file.command_data[4]$_DFFE_PP_
      +4.948  u_register_port.command_write$_DFFE_PP_ -> u_register_file.command_write$_DFFE_PP_

func mode, slow corner, setup, path group reg_clk::

     +18.972  u_register_port.command_data[4]$_DFFE_PP_ -> scan_out[19]
     +18.995  u_register_port.reg_read_data[23]$_DFFE_PP0P_ -> reg_read_data[23]
     +19.003  reg_address[1] -> u_register_port.command_address[1]$_DFFE_PP_
     +19.019  u_register_port.reg_read_data[27]$_DFFE_PP0P_ -> reg_read_data[27]
     +19.021  u_register_port.reg_read_data[25]$_DFFE_PP0P_ -> reg_read_data[25]

func mode, slow corner, hold, path group asynchronous::

      +0.947  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_half[115]$_DFFE_PP0P_
      +0.947  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_half[117]$_DFFE_PP0P_
      +1.007  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_column[311]$_DFFE_PP0P_
      +1.008  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_half[119]$_DFFE_PP0P_
      +1.012  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_column[340]$_DFFE_PP0P_

func mode, slow corner, hold, path group clk::

      +0.219  scan_in[18] -> u_block_manager.u_context_engine.fill_column[227]$_DFFE_PP0P_
      +0.247  scan_in[17] -> u_block_manager.u_context_engine.fill_column[221]$_DFFE_PP0P_
      +0.280  scan_in[16] -> u_block_manager.u_context_engine.fill_column[321]$_DFFE_PP0P_
      +0.345  g_bank[5].u_arbiter.bank_address[6]$_DFF_P_ -> u_bank5.u_sram
      +0.351  u_lane3/u_decoder.u_soft_decoder.pair_index[3]$_DFF_P_ -> u_lane3/u_decoder.u_soft_decoder.score_index[3]$_DFF_P_

func mode, slow corner, hold, path group reg_clk::

      +0.475  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_reg_reset_sync.release_stages[1]$_DFF_PN0_
      +0.478  scan_in[19] -> u_register_port.command_address[6]$_DFFE_PP_
      +0.484  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[0]$_DFFE_PP0P_
      +0.494  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[25]$_DFFE_PP0P_

func mode, fast corner, setup, path group asynchronous::

      +4.078  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_block_dispatch.done_ready[2]$_DFFE_PP0P_
      +4.079  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[2].u_done_stage.in_ready$_DFF_PP0_
      +4.079  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_block_dispatch.blk_valid[2]$_DFFE_PP0P_
      +4.133  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_file.discarded_symbols[17]$_DFFE_PP0P_
      +4.133  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_file.packets_good[17]$_DFFE_PP0P_

func mode, fast corner, setup, path group clk::

      +1.895  u_output_merge.u_output.out_data[0]$_DFFE_PP0P_ -> out_crc_ok
      +1.895  u_output_merge.u_output.out_data[13]$_DFFE_PP0P_ -> out_data[4]
      +1.901  u_output_merge.u_output.out_data[16]$_DFFE_PP0P_ -> out_data[7]
      +1.910  u_output_merge.u_output.out_data[8]$_DFFE_PP0P_ -> out_context[6]
      +1.912  u_output_merge.u_output.out_data[26]$_DFFE_PP0P_ -> out_data[17]

func mode, fast corner, setup, path group path::

      +5.228  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +5.566  u_register_port.command_data[5]$_DFFE_PP_ -> u_register_file.command_data[5]$_DFFE_PP_
      +5.585  u_register_port.command_data[4]$_DFFE_PP_ -> u_register_file.command_data[4]$_DFFE_PP_
      +5.587  u_register_port.command_address[6]$_DFFE_PP_ -> u_register_file.command_address[6]$_DFFE_PP_
      +5.587  u_register_port.command_write$_DFFE_PP_ -> u_register_file.command_write$_DFFE_PP_

func mode, fast corner, setup, path group reg_clk::

     +19.474  u_register_port.command_data[4]$_DFFE_PP_ -> scan_out[19]
     +19.483  u_register_port.reg_read_data[23]$_DFFE_PP0P_ -> reg_read_data[23]
     +19.488  u_register_port.reg_read_data[27]$_DFFE_PP0P_ -> reg_read_data[27]
     +19.490  u_register_port.reg_read_data[25]$_DFFE_PP0P_ -> reg_read_data[25]
     +19.491  u_register_port.reg_read_data[28]$_DFFE_PP0P_ -> reg_read_data[28]

func mode, fast corner, hold, path group asynchronous::

      +0.339  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_half[115]$_DFFE_PP0P_
      +0.340  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_half[117]$_DFFE_PP0P_
      +0.363  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_column[311]$_DFFE_PP0P_
      +0.363  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_half[119]$_DFFE_PP0P_
      +0.365  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_column[340]$_DFFE_PP0P_

func mode, fast corner, hold, path group clk::

      +0.096  g_bank[5].u_arbiter.bank_address[0]$_DFF_P_ -> u_bank5.u_sram
      +0.098  g_bank[5].u_arbiter.bank_address[6]$_DFF_P_ -> u_bank5.u_sram
      +0.102  u_lane1/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane1/u_decoder.u_buffer.g_row[5].row_word[57]$_DFF_P_
      +0.102  u_lane2/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane2/u_decoder.u_buffer.g_row[5].row_word[57]$_DFF_P_
      +0.102  u_lane3/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane3/u_decoder.u_buffer.g_row[5].row_word[57]$_DFF_P_

func mode, fast corner, hold, path group reg_clk::

      +0.165  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_reg_reset_sync.release_stages[1]$_DFF_PN0_
      +0.166  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[0]$_DFFE_PP0P_
      +0.169  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[25]$_DFFE_PP0P_
      +0.172  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.u_ack_sync.data_out$_DFF_PP0_

shift mode, slow corner, setup, path group clk::

     +16.805  u_lane2/u_decoder.u_packet_queue.port[9]$_DFFE_PP_ -> scan_out[11]
     +16.868  u_lane1/u_decoder.block_context[3]$_DFFE_PP_ -> scan_out[4]
     +16.967  u_lane3/u_decoder.block_context[3]$_DFFE_PP_ -> scan_out[12]
     +17.001  u_lane0/u_decoder.block_context[3]$_DFFE_PP_ -> scan_out[0]
     +17.100  u_lane1/u_decoder.u_packet_queue.ring[1][5]$_DFFE_PP_ -> scan_out[6]

shift mode, slow corner, setup, path group path::

      +4.065  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +4.885  u_register_port.command_data[5]$_DFFE_PP_ -> u_register_file.command_data[5]$_DFFE_PP_
      +4.940  u_register_port.command_data[4]$_DFFE_PP_ -> u_register_file.command_data[4]$_DFFE_PP_
      +4.948  u_register_port.command_write$_DFFE_PP_ -> u_register_file.command_write$_DFFE_PP_
      +4.950  u_register_port.command_address[6]$_DFFE_PP_ -> u_register_file.command_address[6]$_DFFE_PP_

shift mode, slow corner, setup, path group reg_clk::

     +18.972  u_register_port.command_data[4]$_DFFE_PP_ -> scan_out[19]
     +18.995  u_register_port.reg_read_data[23]$_DFFE_PP0P_ -> reg_read_data[23]
     +19.003  reg_address[1] -> u_register_port.command_address[1]$_DFFE_PP_
     +19.019  u_register_port.reg_read_data[27]$_DFFE_PP0P_ -> reg_read_data[27]
     +19.021  u_register_port.reg_read_data[25]$_DFFE_PP0P_ -> reg_read_data[25]

shift mode, slow corner, hold, path group clk::

      +0.219  scan_in[18] -> u_block_manager.u_context_engine.fill_column[227]$_DFFE_PP0P_
      +0.247  scan_in[17] -> u_block_manager.u_context_engine.fill_column[221]$_DFFE_PP0P_
      +0.280  scan_in[16] -> u_block_manager.u_context_engine.fill_column[321]$_DFFE_PP0P_
      +0.345  g_bank[5].u_arbiter.bank_address[6]$_DFF_P_ -> u_bank5.u_sram
      +0.351  u_lane3/u_decoder.u_soft_decoder.pair_index[3]$_DFF_P_ -> u_lane3/u_decoder.u_soft_decoder.score_index[3]$_DFF_P_

shift mode, slow corner, hold, path group reg_clk::

      +0.475  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_reg_reset_sync.release_stages[1]$_DFF_PN0_
      +0.478  scan_in[19] -> u_register_port.command_address[6]$_DFFE_PP_
      +0.485  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[0]$_DFFE_PP0P_
      +0.494  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[25]$_DFFE_PP0P_

shift mode, fast corner, setup, path group clk::

     +18.672  u_lane2/u_decoder.u_packet_queue.port[9]$_DFFE_PP_ -> scan_out[11]
     +18.694  u_lane3/u_decoder.block_context[3]$_DFFE_PP_ -> scan_out[12]
     +18.743  u_lane1/u_decoder.block_context[3]$_DFFE_PP_ -> scan_out[4]
     +18.767  u_lane3/u_decoder.active$_SDFFE_PP0P_ -> scan_out[13]
     +18.785  u_lane0/u_decoder.block_context[3]$_DFFE_PP_ -> scan_out[0]

shift mode, fast corner, setup, path group path::

      +5.228  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +5.566  u_register_port.command_data[5]$_DFFE_PP_ -> u_register_file.command_data[5]$_DFFE_PP_
      +5.585  u_register_port.command_data[4]$_DFFE_PP_ -> u_register_file.command_data[4]$_DFFE_PP_
      +5.587  u_register_port.command_address[6]$_DFFE_PP_ -> u_register_file.command_address[6]$_DFFE_PP_
      +5.587  u_register_port.command_write$_DFFE_PP_ -> u_register_file.command_write$_DFFE_PP_

shift mode, fast corner, setup, path group reg_clk::

     +19.474  u_register_port.command_data[4]$_DFFE_PP_ -> scan_out[19]
     +19.483  u_register_port.reg_read_data[23]$_DFFE_PP0P_ -> reg_read_data[23]
     +19.488  u_register_port.reg_read_data[27]$_DFFE_PP0P_ -> reg_read_data[27]
     +19.490  u_register_port.reg_read_data[25]$_DFFE_PP0P_ -> reg_read_data[25]
     +19.491  u_register_port.reg_read_data[28]$_DFFE_PP0P_ -> reg_read_data[28]

shift mode, fast corner, hold, path group clk::

      +0.096  g_bank[5].u_arbiter.bank_address[0]$_DFF_P_ -> u_bank5.u_sram
      +0.098  g_bank[5].u_arbiter.bank_address[6]$_DFF_P_ -> u_bank5.u_sram
      +0.102  u_lane1/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane1/u_decoder.u_buffer.g_row[5].row_word[57]$_DFF_P_
      +0.102  u_lane2/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane2/u_decoder.u_buffer.g_row[5].row_word[57]$_DFF_P_
      +0.102  u_lane3/u_decoder.u_deinterleaver.llr[23]$_DFF_P_ -> u_lane3/u_decoder.u_buffer.g_row[5].row_word[57]$_DFF_P_

shift mode, fast corner, hold, path group reg_clk::

      +0.165  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_reg_reset_sync.release_stages[1]$_DFF_PN0_
      +0.166  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[0]$_DFFE_PP0P_
      +0.169  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[25]$_DFFE_PP0P_
      +0.172  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.u_ack_sync.data_out$_DFF_PP0_

