# Counters that clear on read, and REVISION at 0x01, on the spares of the
# register_port and merge groups. Names are those of the routed top of
# release 1.4.1 (7_eco).
level decoder_pool

# Clear on read or write
# _17742_ is NAND(EXECUTE, command_write), the clear of the four counters
# and, through _45761_, the write enable of TABLE_ADDRESS. Its NAND takes a
# constant high instead of command_write (a spare NAND with its inputs on its
# tie), so the counters clear on any access, and another spare NAND rebuilds
# the old term for TABLE_ADDRESS alone, so that only a write sets it.
net eco_command_high
connect spare_register_port_nand2_1/Y eco_command_high
connect _45753_/B eco_command_high
net eco_table_write_n
connect spare_register_port_nand2_0/A _17741_
connect spare_register_port_nand2_0/B u_register_file.command_write
connect spare_register_port_nand2_0/Y eco_table_write_n
connect _45761_/A eco_table_write_n

# Bit 0 of PACKETS_GOOD, PACKETS_FAILED and DISCARDED_SYMBOLS
# A mux after the old next state takes the event when the counter clears.
net eco_packets_good_d0
connect spare_register_port_mux2_0/S _22677_
connect spare_register_port_mux2_0/A0 _22678_
connect spare_register_port_mux2_0/A1 u_output_merge.packet_good_event
connect spare_register_port_mux2_0/X eco_packets_good_d0
connect u_register_file.packets_good\[0\]$_DFFE_PP0P_/D eco_packets_good_d0

net eco_packets_failed_d0
connect spare_merge_mux2_3/S _22820_
connect spare_merge_mux2_3/A0 _22821_
connect spare_merge_mux2_3/A1 u_output_merge.packet_failed_event
connect spare_merge_mux2_3/X eco_packets_failed_d0
connect u_register_file.packets_failed\[0\]$_DFFE_PP0P_/D eco_packets_failed_d0

net eco_discarded_symbols_d0
connect spare_merge_mux2_2/S _22535_
connect spare_merge_mux2_2/A0 _22536_
connect spare_merge_mux2_2/A1 u_block_manager.u_context_engine.discard_event
connect spare_merge_mux2_2/X eco_discarded_symbols_d0
connect u_register_file.discarded_symbols\[0\]$_DFFE_PP0P_/D eco_discarded_symbols_d0

# ILLEGAL_TAGS bits 0 to 2
# The adder sees bits 0 to 2 of the count as zero while the counter clears
# (_22421_ low, _22433_ high), so the sum is the cycle's event count. Bits 1
# and 2 are gated at the adder's inputs. Bit 0's first stage, NAND and XNOR
# of the count's bit 0 with lane 3's event (_22419_, _22420_), is replaced
# by the values it takes for a zero count: 1 and the inverted event. The
# event is inverted from those two nets by a mux on the count's bit 0, since
# its own wire comes from the west on Metal4 and Metal5. Bits 0 to 2 no
# longer force zero on a clear; bits 3 and up still do, and the sum of at
# most 4 carries nothing into them.
net eco_high
net eco_illegal_tags_n1
net eco_illegal_tags_n2
net eco_illegal_tags_g1
net eco_illegal_tags_g2
net eco_illegal_tags_carry0_n
net eco_illegal_tags_carry0
net eco_illegal_tags_sum0
net eco_illegal_event3_n
connect spare_merge_inv_3/A _22419_
connect spare_merge_inv_3/Y eco_illegal_tags_carry0_n
connect spare_merge_nand2_3/A eco_illegal_tags_carry0_n
connect spare_merge_nand2_3/B _22421_
connect spare_merge_nand2_3/Y eco_illegal_tags_carry0
connect _50436_/B eco_illegal_tags_carry0
connect spare_merge_mux2_0/S u_register_file.illegal_tags\[0\]
connect spare_merge_mux2_0/A0 _22420_
connect spare_merge_mux2_0/A1 _22419_
connect spare_merge_mux2_0/X eco_illegal_event3_n
connect spare_merge_mux2_1/S _22433_
connect spare_merge_mux2_1/A0 _22420_
connect spare_merge_mux2_1/A1 eco_illegal_event3_n
connect spare_merge_mux2_1/X eco_illegal_tags_sum0
connect _50433_/A_N eco_illegal_tags_sum0
connect _50435_/A2 eco_illegal_tags_sum0

connect spare_merge_nand2_4/A u_register_file.illegal_tags\[1\]
connect spare_merge_nand2_4/B _22421_
connect spare_merge_nand2_4/Y eco_illegal_tags_n1
connect spare_merge_inv_0/A eco_illegal_tags_n1
connect spare_merge_inv_0/Y eco_illegal_tags_g1
connect _50439_/B eco_illegal_tags_g1
connect _50440_/A2 eco_illegal_tags_g1
connect remap20470/A1 eco_illegal_tags_g1

connect spare_merge_nand2_5/A u_register_file.illegal_tags\[2\]
connect spare_merge_nand2_5/B _22421_
connect spare_merge_nand2_5/Y eco_illegal_tags_n2
connect spare_merge_inv_1/A eco_illegal_tags_n2
connect spare_merge_inv_1/Y eco_illegal_tags_g2
connect _50448_/A eco_illegal_tags_g2
connect _50455_/C eco_illegal_tags_g2
connect remap20529/C eco_illegal_tags_g2

# A spare NAND with its inputs on its tie stays high: it holds the clear
# inputs of bits 0 and 2 inactive, and through a spare inverter that of bit 1.
net eco_low
connect spare_merge_nand2_2/Y eco_high
connect _50434_/A eco_high
connect _50450_/A eco_high
connect spare_merge_inv_4/A eco_high
connect spare_merge_inv_4/Y eco_low
connect _50445_/C eco_low

# REVISION reads 1 at 0x01
# _17747_ is address bits 7 to 4 all low and _22080_ is NOT (bits 1 to 0 are
# 01). The mux ORs the decode into bit 0 of the read value (_22105_).
net eco_address_low_pair
net eco_address_high_nonzero
net eco_revision
net eco_read_value_0
connect spare_register_port_nor2_4/A u_register_file.command_address\[2\]
connect spare_register_port_nor2_4/B u_register_file.command_address\[3\]
connect spare_register_port_nor2_4/Y eco_address_low_pair
connect spare_register_port_nand2_2/A eco_address_low_pair
connect spare_register_port_nand2_2/B _17747_
connect spare_register_port_nand2_2/Y eco_address_high_nonzero
connect spare_register_port_nor2_5/A eco_address_high_nonzero
connect spare_register_port_nor2_5/B _22080_
connect spare_register_port_nor2_5/Y eco_revision
connect spare_register_port_mux2_2/S eco_revision
connect spare_register_port_mux2_2/A0 _22105_
connect spare_register_port_mux2_2/A1 eco_revision
connect spare_register_port_mux2_2/X eco_read_value_0
connect _50117_/B2 eco_read_value_0
