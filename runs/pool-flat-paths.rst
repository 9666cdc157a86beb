Flat timing: the five worst paths of each path group
====================================================

.. Made by scripts/flat_paths.py from the flat timing reports of make pool-flat.

func mode, slow corner, setup, path group asynchronous::

      +2.537  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[2].u_done_stage.out_data[13]$_DFFE_PP0P_
      +2.538  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[2].u_done_stage.out_data[12]$_DFFE_PP0P_
      +2.547  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[2].u_done_stage.out_data[0]$_DFFE_PP0P_
      +2.547  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[2].u_done_stage.out_data[32]$_DFFE_PP0P_
      +2.550  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[2].u_done_stage.out_data[69]$_DFFE_PP0P_

func mode, slow corner, setup, path group clk::

      +0.313  u_write_select.write_offer[2]$_DFF_PP0_ -> u_write_select.bank_write_data[56]$_DFF_P_
      +0.481  u_write_select.write_offer[3]$_DFF_PP0_ -> u_write_select.bank_write_data[29]$_DFF_P_
      +0.490  u_write_select.write_offer[3]$_DFF_PP0_ -> u_write_select.bank_write_data[35]$_DFF_P_
      +0.498  u_block_manager.u_block_dispatch.capture_high_slot[1]$_DFF_P_ -> u_block_manager.u_block_dispatch.blk_state[255]$_DFFE_PP_
      +0.515  u_lane2/u_decoder.done_valid$_SDFFE_PP0P_ -> g_lane[2].u_done_stage.out_data[64]$_DFFE_PP0P_

func mode, slow corner, setup, path group path::

      +4.092  rst_n -> _28115_/A1
      +5.501  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +5.834  u_register_port.command_address[0]$_DFFE_PP_ -> u_register_file.command_address[0]$_DFFE_PP_
      +5.882  u_register_file.read_result[2]$_DFFE_PP0P_ -> u_register_port.reg_read_data[2]$_DFFE_PP0P_
      +5.908  u_register_port.command_address[2]$_DFFE_PP_ -> u_register_file.command_address[2]$_DFFE_PP_

func mode, slow corner, setup, path group reg_clk::

     +18.879  u_register_port.reg_read_data[22]$_DFFE_PP0P_ -> reg_read_data[22]
     +18.880  u_register_port.reg_read_data[31]$_DFFE_PP0P_ -> reg_read_data[31]
     +18.891  u_register_port.reg_read_data[6]$_DFFE_PP0P_ -> reg_read_data[6]
     +18.927  reg_address[0] -> u_register_port.command_address[0]$_DFFE_PP_
     +18.927  u_register_port.reg_read_data[9]$_DFFE_PP0P_ -> reg_read_data[9]

func mode, slow corner, hold, path group asynchronous::

      +0.971  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_header[17]$_DFFE_PP0P_
      +0.972  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_header[16]$_DFFE_PP0P_
      +0.989  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_header[18]$_DFFE_PP0P_
      +0.989  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_header[19]$_DFFE_PP0P_
      +1.071  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_header[46]$_DFFE_PP0P_

func mode, slow corner, hold, path group clk::

      +0.300  u_write_select.bank_write_data[12]$_DFF_P_ -> u_bank0.u_sram
      +0.331  u_lane0/u_decoder.u_buffer.g_row[5].row_word[59]$_DFF_P_ -> u_lane0/u_decoder.u_buffer.g_row[4].row_word[20]$_DFF_P_
      +0.331  u_lane1/u_decoder.u_buffer.g_row[5].row_word[59]$_DFF_P_ -> u_lane1/u_decoder.u_buffer.g_row[4].row_word[20]$_DFF_P_
      +0.331  u_lane2/u_decoder.u_buffer.g_row[5].row_word[59]$_DFF_P_ -> u_lane2/u_decoder.u_buffer.g_row[4].row_word[20]$_DFF_P_
      +0.331  u_lane3/u_decoder.u_buffer.g_row[5].row_word[59]$_DFF_P_ -> u_lane3/u_decoder.u_buffer.g_row[4].row_word[20]$_DFF_P_

func mode, slow corner, hold, path group reg_clk::

      +0.472  u_register_port.reg_read_data[22]$_DFFE_PP0P_ -> u_register_port.reg_read_data[7]$_DFFE_PP0P_
      +0.475  u_register_port.reg_read_data[8]$_DFFE_PP0P_ -> u_register_port.reg_read_data[27]$_DFFE_PP0P_
      +0.485  u_register_port.reg_read_data[31]$_DFFE_PP0P_ -> u_register_port.reg_read_data[17]$_DFFE_PP0P_
      +0.495  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_reg_reset_sync.release_stages[0]$_DFF_PN0_
      +0.497  u_register_port.reg_read_data[0]$_DFFE_PP0P_ -> u_register_port.reg_read_data[12]$_DFFE_PP0P_

func mode, fast corner, setup, path group asynchronous::

      +5.082  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[2].u_done_stage.out_data[12]$_DFFE_PP0P_
      +5.082  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[2].u_done_stage.out_data[13]$_DFFE_PP0P_
      +5.086  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[2].u_done_stage.out_data[0]$_DFFE_PP0P_
      +5.086  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[2].u_done_stage.out_data[32]$_DFFE_PP0P_
      +5.087  u_reset_sync.release_stages[1]$_DFF_PN0_ -> g_lane[2].u_done_stage.out_data[69]$_DFFE_PP0P_

func mode, fast corner, setup, path group clk::

      +2.389  scan_in[8] -> u_lane2/u_decoder.block_context[2]$_DFFE_PP_
      +2.398  scan_in[12] -> u_lane3/u_decoder.block_context[2]$_DFFE_PP_
      +2.423  scan_in[10] -> u_lane2/u_decoder.u_packet_queue.ring[1][6]$_DFFE_PP_
      +2.433  scan_in[11] -> u_lane2/u_decoder.u_packet_queue.ring[1][12]$_DFFE_PP_
      +2.437  scan_in[9] -> u_lane2/u_decoder.request_column[2]$_SDFFE_PP0P_

func mode, fast corner, setup, path group path::

      +5.712  rst_n -> _28115_/A1
      +6.410  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +6.550  u_register_port.command_address[0]$_DFFE_PP_ -> u_register_file.command_address[0]$_DFFE_PP_
      +6.567  u_register_file.read_result[2]$_DFFE_PP0P_ -> u_register_port.reg_read_data[2]$_DFFE_PP0P_
      +6.574  u_register_port.command_write$_DFFE_PP_ -> u_register_file.command_write$_DFFE_PP_

func mode, fast corner, setup, path group reg_clk::

     +19.448  u_register_port.reg_read_data[31]$_DFFE_PP0P_ -> reg_read_data[31]
     +19.449  u_register_port.reg_read_data[6]$_DFFE_PP0P_ -> reg_read_data[6]
     +19.451  u_register_port.reg_read_data[22]$_DFFE_PP0P_ -> reg_read_data[22]
     +19.458  u_register_port.reg_read_data[1]$_DFFE_PP0P_ -> reg_read_data[1]
     +19.461  u_register_port.reg_read_data[17]$_DFFE_PP0P_ -> reg_read_data[17]

func mode, fast corner, hold, path group asynchronous::

      +0.332  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_header[17]$_DFFE_PP0P_
      +0.333  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_header[16]$_DFFE_PP0P_
      +0.341  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_header[18]$_DFFE_PP0P_
      +0.341  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_header[19]$_DFFE_PP0P_
      +0.361  u_reset_sync.release_stages[1]$_DFF_PN0_ -> u_block_manager.u_context_engine.fill_header[46]$_DFFE_PP0P_

func mode, fast corner, hold, path group clk::

      +0.049  u_block_manager.u_table_port.ram_a_address[5]$_DFFE_PP0P_ -> u_context_ram.u_sram
      +0.051  u_block_manager.u_table_port.ram_b_address[6]$_DFFE_PP0P_ -> u_context_ram.u_sram
      +0.065  u_block_manager.u_table_port.ram_a_address[1]$_DFFE_PP0P_ -> u_context_ram.u_sram
      +0.067  u_block_manager.u_table_port.ram_b_address[1]$_DFFE_PP0P_ -> u_context_ram.u_sram
      +0.070  u_block_manager.u_table_port.ram_b_address[4]$_DFFE_PP0P_ -> u_context_ram.u_sram

func mode, fast corner, hold, path group reg_clk::

      +0.161  u_register_port.reg_read_data[8]$_DFFE_PP0P_ -> u_register_port.reg_read_data[27]$_DFFE_PP0P_
      +0.163  u_register_port.reg_read_data[22]$_DFFE_PP0P_ -> u_register_port.reg_read_data[7]$_DFFE_PP0P_
      +0.169  u_register_port.reg_read_data[31]$_DFFE_PP0P_ -> u_register_port.reg_read_data[17]$_DFFE_PP0P_
      +0.172  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_reg_reset_sync.release_stages[0]$_DFF_PN0_
      +0.174  u_register_port.reg_read_data[0]$_DFFE_PP0P_ -> u_register_port.reg_read_data[12]$_DFFE_PP0P_

shift mode, slow corner, setup, path group clk::

     +17.428  scan_in[12] -> u_lane3/u_decoder.block_context[2]$_DFFE_PP_
     +17.483  scan_in[8] -> u_lane2/u_decoder.block_context[2]$_DFFE_PP_
     +17.494  u_lane3/u_decoder.u_packet_queue.ring[0][12]$_DFFE_PP_ -> scan_out[14]
     +17.548  scan_in[13] -> u_lane3/u_decoder.request_column[2]$_SDFFE_PP0P_
     +17.665  scan_in[9] -> u_lane2/u_decoder.request_column[2]$_SDFFE_PP0P_

shift mode, slow corner, setup, path group path::

      +5.501  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +5.834  u_register_port.command_address[0]$_DFFE_PP_ -> u_register_file.command_address[0]$_DFFE_PP_
      +5.882  u_register_file.read_result[2]$_DFFE_PP0P_ -> u_register_port.reg_read_data[2]$_DFFE_PP0P_
      +5.907  u_register_port.command_address[2]$_DFFE_PP_ -> u_register_file.command_address[2]$_DFFE_PP_
      +5.908  u_register_port.command_write$_DFFE_PP_ -> u_register_file.command_write$_DFFE_PP_

shift mode, slow corner, setup, path group reg_clk::

     +18.879  u_register_port.reg_read_data[22]$_DFFE_PP0P_ -> reg_read_data[22]
     +18.880  u_register_port.reg_read_data[31]$_DFFE_PP0P_ -> reg_read_data[31]
     +18.891  u_register_port.reg_read_data[6]$_DFFE_PP0P_ -> reg_read_data[6]
     +18.927  reg_address[0] -> u_register_port.command_address[0]$_DFFE_PP_
     +18.928  u_register_port.reg_read_data[9]$_DFFE_PP0P_ -> reg_read_data[9]

shift mode, slow corner, hold, path group clk::

      +0.300  u_write_select.bank_write_data[12]$_DFF_P_ -> u_bank0.u_sram
      +0.331  u_lane0/u_decoder.u_buffer.g_row[5].row_word[59]$_DFF_P_ -> u_lane0/u_decoder.u_buffer.g_row[4].row_word[20]$_DFF_P_
      +0.331  u_lane1/u_decoder.u_buffer.g_row[5].row_word[59]$_DFF_P_ -> u_lane1/u_decoder.u_buffer.g_row[4].row_word[20]$_DFF_P_
      +0.331  u_lane2/u_decoder.u_buffer.g_row[5].row_word[59]$_DFF_P_ -> u_lane2/u_decoder.u_buffer.g_row[4].row_word[20]$_DFF_P_
      +0.331  u_lane3/u_decoder.u_buffer.g_row[5].row_word[59]$_DFF_P_ -> u_lane3/u_decoder.u_buffer.g_row[4].row_word[20]$_DFF_P_

shift mode, slow corner, hold, path group reg_clk::

      +0.472  u_register_port.reg_read_data[22]$_DFFE_PP0P_ -> u_register_port.reg_read_data[7]$_DFFE_PP0P_
      +0.475  u_register_port.reg_read_data[8]$_DFFE_PP0P_ -> u_register_port.reg_read_data[27]$_DFFE_PP0P_
      +0.485  u_register_port.reg_read_data[31]$_DFFE_PP0P_ -> u_register_port.reg_read_data[17]$_DFFE_PP0P_
      +0.495  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_reg_reset_sync.release_stages[0]$_DFF_PN0_
      +0.497  u_register_port.reg_read_data[0]$_DFFE_PP0P_ -> u_register_port.reg_read_data[12]$_DFFE_PP0P_

shift mode, fast corner, setup, path group clk::

     +18.818  scan_in[8] -> u_lane2/u_decoder.block_context[2]$_DFFE_PP_
     +18.827  scan_in[12] -> u_lane3/u_decoder.block_context[2]$_DFFE_PP_
     +18.852  scan_in[10] -> u_lane2/u_decoder.u_packet_queue.ring[1][6]$_DFFE_PP_
     +18.862  scan_in[11] -> u_lane2/u_decoder.u_packet_queue.ring[1][12]$_DFFE_PP_
     +18.866  scan_in[9] -> u_lane2/u_decoder.request_column[2]$_SDFFE_PP0P_

shift mode, fast corner, setup, path group path::

      +6.410  u_register_port.request_level$_DFF_P_ -> u_register_file.u_request_sync.first_stage$_DFF_PP0_
      +6.550  u_register_port.command_address[0]$_DFFE_PP_ -> u_register_file.command_address[0]$_DFFE_PP_
      +6.567  u_register_file.read_result[2]$_DFFE_PP0P_ -> u_register_port.reg_read_data[2]$_DFFE_PP0P_
      +6.574  u_register_port.command_write$_DFFE_PP_ -> u_register_file.command_write$_DFFE_PP_
      +6.575  u_register_file.read_result[1]$_DFFE_PP0P_ -> u_register_port.reg_read_data[1]$_DFFE_PP0P_

shift mode, fast corner, setup, path group reg_clk::

     +19.448  u_register_port.reg_read_data[31]$_DFFE_PP0P_ -> reg_read_data[31]
     +19.449  u_register_port.reg_read_data[6]$_DFFE_PP0P_ -> reg_read_data[6]
     +19.451  u_register_port.reg_read_data[22]$_DFFE_PP0P_ -> reg_read_data[22]
     +19.458  u_register_port.reg_read_data[1]$_DFFE_PP0P_ -> reg_read_data[1]
     +19.460  u_register_port.reg_read_data[17]$_DFFE_PP0P_ -> reg_read_data[17]

shift mode, fast corner, hold, path group clk::

      +0.049  u_block_manager.u_table_port.ram_a_address[5]$_DFFE_PP0P_ -> u_context_ram.u_sram
      +0.051  u_block_manager.u_table_port.ram_b_address[6]$_DFFE_PP0P_ -> u_context_ram.u_sram
      +0.065  u_block_manager.u_table_port.ram_a_address[1]$_DFFE_PP0P_ -> u_context_ram.u_sram
      +0.067  u_block_manager.u_table_port.ram_b_address[1]$_DFFE_PP0P_ -> u_context_ram.u_sram
      +0.070  u_block_manager.u_table_port.ram_b_address[4]$_DFFE_PP0P_ -> u_context_ram.u_sram

shift mode, fast corner, hold, path group reg_clk::

      +0.161  u_register_port.reg_read_data[8]$_DFFE_PP0P_ -> u_register_port.reg_read_data[27]$_DFFE_PP0P_
      +0.163  u_register_port.reg_read_data[22]$_DFFE_PP0P_ -> u_register_port.reg_read_data[7]$_DFFE_PP0P_
      +0.169  u_register_port.reg_read_data[31]$_DFFE_PP0P_ -> u_register_port.reg_read_data[17]$_DFFE_PP0P_
      +0.172  u_reg_reset_sync.release_stages[1]$_DFF_PN0_ -> u_reg_reset_sync.release_stages[0]$_DFF_PN0_
      +0.174  u_register_port.reg_read_data[0]$_DFFE_PP0P_ -> u_register_port.reg_read_data[12]$_DFFE_PP0P_

