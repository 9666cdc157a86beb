Flat timing: the five worst paths of each path group
====================================================

.. Made by scripts/flat_paths.py from the flat timing reports of make pool-flat.

func mode, slow corner, setup, path group asynchronous::

      +2.370  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[3].u_return.rd_data_valid$_DFF_PP0_
      +2.635  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_block_dispatch.done_ready[3]$_DFFE_PP0P_
      +2.636  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_block_dispatch.blk_valid[3]$_DFFE_PP0P_
      +2.665  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[3].u_done_stage.in_ready$_DFF_PP0_
      +2.665  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[3].u_done_stage.out_valid$_DFF_PP0_

func mode, slow corner, setup, path group clk::

      +0.199  u_write_select.write_offer[0]$_DFF_PP0_ -> u_write_select.bank_write_data[19]$_DFF_P_
      +0.275  g_lane[1].u_ingress.u_read_queue.head_valid$_DFF_PP0_ -> g_bank[2].u_arbiter.bank_address[1]$_DFF_P_
      +0.303  g_bank[4].u_arbiter.return_lanes[1]$_DFF_PP0_ -> g_lane[1].u_return.rd_data[33]$_DFFE_PP_
      +0.426  u_write_select.write_offer[3]$_DFF_PP0_ -> u_write_select.bank_write_data[46]$_DFF_P_
      +0.457  g_lane[1].u_ingress.u_read_queue.head_valid$_DFF_PP0_ -> g_bank[2].u_arbiter.bank_address[4]$_DFF_P_

func mode, slow corner, setup, path group path::

      +4.870  rst_n -> _29925_/A1
      +5.280  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +5.875  u_register_port.command_data[7]$_DFFE_PP_ -> u_register_file.command_data[7]$_DFFE_PP_
      +5.884  u_register_port.command_data[6]$_DFFE_PP_ -> u_register_file.command_data[6]$_DFFE_PP_
      +5.921  u_register_port.command_data[5]$_DFFE_PP_ -> u_register_file.command_data[5]$_DFFE_PP_

func mode, slow corner, setup, path group reg_clk::

     +18.840  u_register_port.reg_read_data[3]$_DFFE_PP0P_ -> reg_read_data[3]
     +18.879  reg_write_data[3] -> u_register_port.command_data[3]$_DFFE_PP_
     +18.881  u_register_port.reg_read_data[15]$_DFFE_PP0P_ -> reg_read_data[15]
     +18.894  u_register_port.command_data[7]$_DFFE_PP_ -> scan_out[19]
     +18.900  u_register_port.reg_read_data[27]$_DFFE_PP0P_ -> reg_read_data[27]

func mode, slow corner, hold, path group asynchronous::

      +1.030  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[15]$_DFFE_PP0P_
      +1.031  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[14]$_DFFE_PP0P_
      +1.032  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[17]$_DFFE_PP0P_
      +1.032  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[28]$_DFFE_PP0P_
      +1.032  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[31]$_DFFE_PP0P_

func mode, slow corner, hold, path group clk::

      +0.271  u_write_select.bank_write_data[3]$_DFF_P_ -> u_bank1.u_sram
      +0.307  u_write_select.bank_write_data[22]$_DFF_P_ -> u_bank2.u_sram
      +0.317  u_write_select.bank_write_data[10]$_DFF_P_ -> u_bank0.u_sram
      +0.351  g_bank[5].u_arbiter.bank_address[3]$_DFF_P_ -> u_bank5.u_sram
      +0.356  g_lane[2].u_ingress.u_read_queue.entries[5][7]$_DFFE_PP_ -> u_block_manager.u_block_dispatch.blk_context[18]$_DFFE_PP_

func mode, slow corner, hold, path group reg_clk::

      +0.500  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[5]$_DFFE_PP0P_
      +0.502  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_register_port.command_data[4]$_DFFE_PP_
      +0.504  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_reg_reset_sync.release_stages[1]$_DFF_PN0_
      +0.527  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[25]$_DFFE_PP0P_
      +0.527  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.u_ack_sync.data_out$_DFF_PP0_

func mode, fast corner, setup, path group asynchronous::

      +5.093  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[3].u_return.rd_data_valid$_DFF_PP0_
      +5.191  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_block_dispatch.done_ready[3]$_DFFE_PP0P_
      +5.192  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_block_dispatch.blk_valid[3]$_DFFE_PP0P_
      +5.207  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[3].u_done_stage.out_valid$_DFF_PP0_
      +5.208  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[3].u_done_stage.in_ready$_DFF_PP0_

func mode, fast corner, setup, path group clk::

      +2.717  bin3_sf[1] -> g_lane[3].u_station.beats_left[10]$_DFFE_PP_
      +2.735  bin3_sf[1] -> g_lane[3].u_station.beats_left[9]$_DFFE_PP_
      +2.745  bin1_sf[2] -> g_lane[1].u_station.beats_left[10]$_DFFE_PP_
      +2.750  bin0_sf[0] -> g_lane[0].u_station.beats_left[9]$_DFFE_PP_
      +2.753  bin1_sf[0] -> g_lane[1].u_station.bin_ready$_DFF_PP0_

func mode, fast corner, setup, path group path::

      +6.064  rst_n -> _29925_/A1
      +6.319  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +6.564  u_register_port.command_data[7]$_DFFE_PP_ -> u_register_file.command_data[7]$_DFFE_PP_
      +6.567  u_register_port.command_data[6]$_DFFE_PP_ -> u_register_file.command_data[6]$_DFFE_PP_
      +6.579  u_register_port.command_data[5]$_DFFE_PP_ -> u_register_file.command_data[5]$_DFFE_PP_

func mode, fast corner, setup, path group reg_clk::

     +19.432  u_register_port.reg_read_data[3]$_DFFE_PP0P_ -> reg_read_data[3]
     +19.445  u_register_port.reg_read_data[15]$_DFFE_PP0P_ -> reg_read_data[15]
     +19.450  u_register_port.command_data[7]$_DFFE_PP_ -> scan_out[19]
     +19.450  u_register_port.reg_read_data[27]$_DFFE_PP0P_ -> reg_read_data[27]
     +19.453  reg_write_data[3] -> u_register_port.command_data[3]$_DFFE_PP_

func mode, fast corner, hold, path group asynchronous::

      +0.368  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[15]$_DFFE_PP0P_
      +0.369  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[14]$_DFFE_PP0P_
      +0.369  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[17]$_DFFE_PP0P_
      +0.369  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[28]$_DFFE_PP0P_
      +0.369  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[31]$_DFFE_PP0P_

func mode, fast corner, hold, path group clk::

      +0.095  g_bank[5].u_arbiter.bank_address[3]$_DFF_P_ -> u_bank5.u_sram
      +0.097  u_write_select.bank_write_data[49]$_DFF_P_ -> u_bank1.u_sram
      +0.099  g_bank[4].u_arbiter.bank_write$_DFF_P_ -> u_bank4.u_sram
      +0.101  u_lane0/u_decoder.u_deinterleaver.llr[24]$_DFF_P_ -> u_lane0/u_decoder.u_buffer.g_row[4].row_word[40]$_DFF_P_
      +0.101  u_lane2/u_decoder.u_deinterleaver.llr[24]$_DFF_P_ -> u_lane2/u_decoder.u_buffer.g_row[4].row_word[40]$_DFF_P_

func mode, fast corner, hold, path group reg_clk::

      +0.169  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[5]$_DFFE_PP0P_
      +0.174  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_register_port.command_data[4]$_DFFE_PP_
      +0.177  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_reg_reset_sync.release_stages[1]$_DFF_PN0_
      +0.179  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[25]$_DFFE_PP0P_
      +0.180  u_register_port.command_address[3]$_DFFE_PP_ -> u_register_port.command_address[1]$_DFFE_PP_

shift mode, slow corner, setup, path group clk::

     +17.080  u_lane3/u_decoder.request_column[1]$_SDFFE_PP0P_ -> scan_out[13]
     +17.107  u_lane0/u_decoder.block_context[2]$_DFFE_PP_ -> scan_out[0]
     +17.265  u_lane2/u_decoder.u_packet_queue.ring[1][5]$_DFFE_PP_ -> scan_out[10]
     +17.267  u_lane2/u_decoder.block_context[2]$_DFFE_PP_ -> scan_out[8]
     +17.277  u_lane0/u_decoder.request_column[1]$_SDFFE_PP0P_ -> scan_out[1]

shift mode, slow corner, setup, path group path::

      +5.280  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +5.875  u_register_port.command_data[7]$_DFFE_PP_ -> u_register_file.command_data[7]$_DFFE_PP_
      +5.884  u_register_port.command_data[6]$_DFFE_PP_ -> u_register_file.command_data[6]$_DFFE_PP_
      +5.921  u_register_port.command_data[5]$_DFFE_PP_ -> u_register_file.command_data[5]$_DFFE_PP_
      +5.925  u_register_port.command_address[6]$_DFFE_PP_ -> u_register_file.command_address[6]$_DFFE_PP_

shift mode, slow corner, setup, path group reg_clk::

     +18.840  u_register_port.reg_read_data[3]$_DFFE_PP0P_ -> reg_read_data[3]
     +18.879  reg_write_data[3] -> u_register_port.command_data[3]$_DFFE_PP_
     +18.881  u_register_port.reg_read_data[15]$_DFFE_PP0P_ -> reg_read_data[15]
     +18.894  u_register_port.command_data[7]$_DFFE_PP_ -> scan_out[19]
     +18.900  u_register_port.reg_read_data[27]$_DFFE_PP0P_ -> reg_read_data[27]

shift mode, slow corner, hold, path group clk::

      +0.271  u_write_select.bank_write_data[3]$_DFF_P_ -> u_bank1.u_sram
      +0.307  u_write_select.bank_write_data[22]$_DFF_P_ -> u_bank2.u_sram
      +0.317  u_write_select.bank_write_data[10]$_DFF_P_ -> u_bank0.u_sram
      +0.351  g_bank[5].u_arbiter.bank_address[3]$_DFF_P_ -> u_bank5.u_sram
      +0.356  g_lane[2].u_ingress.u_read_queue.entries[5][7]$_DFFE_PP_ -> u_block_manager.u_block_dispatch.blk_context[18]$_DFFE_PP_

shift mode, slow corner, hold, path group reg_clk::

      +0.500  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[5]$_DFFE_PP0P_
      +0.502  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_register_port.command_data[4]$_DFFE_PP_
      +0.504  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_reg_reset_sync.release_stages[1]$_DFF_PN0_
      +0.527  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[25]$_DFFE_PP0P_
      +0.527  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.u_ack_sync.data_out$_DFF_PP0_

shift mode, fast corner, setup, path group clk::

     +18.759  u_lane3/u_decoder.request_column[1]$_SDFFE_PP0P_ -> scan_out[13]
     +18.815  u_lane2/u_decoder.u_packet_queue.ring[1][5]$_DFFE_PP_ -> scan_out[10]
     +18.816  u_lane2/u_decoder.block_context[2]$_DFFE_PP_ -> scan_out[8]
     +18.824  u_lane0/u_decoder.block_context[2]$_DFFE_PP_ -> scan_out[0]
     +18.843  u_lane2/u_decoder.u_packet_queue.port[14]$_DFFE_PP_ -> scan_out[11]

shift mode, fast corner, setup, path group path::

      +6.319  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +6.564  u_register_port.command_data[7]$_DFFE_PP_ -> u_register_file.command_data[7]$_DFFE_PP_
      +6.567  u_register_port.command_data[6]$_DFFE_PP_ -> u_register_file.command_data[6]$_DFFE_PP_
      +6.579  u_register_port.command_data[5]$_DFFE_PP_ -> u_register_file.command_data[5]$_DFFE_PP_
      +6.581  u_register_port.command_address[6]$_DFFE_PP_ -> u_register_file.command_address[6]$_DFFE_PP_

shift mode, fast corner, setup, path group reg_clk::

     +19.432  u_register_port.reg_read_data[3]$_DFFE_PP0P_ -> reg_read_data[3]
     +19.445  u_register_port.reg_read_data[15]$_DFFE_PP0P_ -> reg_read_data[15]
     +19.450  u_register_port.command_data[7]$_DFFE_PP_ -> scan_out[19]
     +19.450  u_register_port.reg_read_data[27]$_DFFE_PP0P_ -> reg_read_data[27]
     +19.453  reg_write_data[3] -> u_register_port.command_data[3]$_DFFE_PP_

shift mode, fast corner, hold, path group clk::

      +0.095  g_bank[5].u_arbiter.bank_address[3]$_DFF_P_ -> u_bank5.u_sram
      +0.097  u_write_select.bank_write_data[49]$_DFF_P_ -> u_bank1.u_sram
      +0.099  g_bank[4].u_arbiter.bank_write$_DFF_P_ -> u_bank4.u_sram
      +0.101  u_lane0/u_decoder.u_deinterleaver.llr[24]$_DFF_P_ -> u_lane0/u_decoder.u_buffer.g_row[4].row_word[40]$_DFF_P_
      +0.101  u_lane2/u_decoder.u_deinterleaver.llr[24]$_DFF_P_ -> u_lane2/u_decoder.u_buffer.g_row[4].row_word[40]$_DFF_P_

shift mode, fast corner, hold, path group reg_clk::

      +0.169  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_register_port.reg_read_data[5]$_DFFE_PP0P_
      +0.175  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_register_port.command_data[4]$_DFFE_PP_
      +0.177  u_reg_reset_sync.release_stages[0]$_DFF_PN0_ -> u_reg_reset_sync.release_stages[1]$_DFF_PN0_
      +0.179  u_register_port.u_ack_sync.first_stage$_DFF_PP0_ -> u_register_port.reg_read_data[25]$_DFFE_PP0P_
      +0.180  u_register_port.command_address[3]$_DFFE_PP_ -> u_register_port.command_address[1]$_DFFE_PP_

