# Registers whose next state release 1.5 changes, written by make eco-cones ECO=read_clear
# (build/eco/read_clear/cones/changed_registers.txt): the released synthesis against that of
# the patched RTL, registers paired by name. Flat timing gives their slack by register.
u_register_file.discarded_symbols[0]$_DFFE_PP0P_
u_register_file.discarded_symbols[10]$_DFFE_PP0P_
u_register_file.discarded_symbols[11]$_DFFE_PP0P_
u_register_file.discarded_symbols[12]$_DFFE_PP0P_
u_register_file.discarded_symbols[13]$_DFFE_PP0P_
u_register_file.discarded_symbols[14]$_DFFE_PP0P_
u_register_file.discarded_symbols[15]$_DFFE_PP0P_
u_register_file.discarded_symbols[16]$_DFFE_PP0P_
u_register_file.discarded_symbols[17]$_DFFE_PP0P_
u_register_file.discarded_symbols[18]$_DFFE_PP0P_
u_register_file.discarded_symbols[19]$_DFFE_PP0P_
u_register_file.discarded_symbols[1]$_DFFE_PP0P_
u_register_file.discarded_symbols[20]$_DFFE_PP0P_
u_register_file.discarded_symbols[21]$_DFFE_PP0P_
u_register_file.discarded_symbols[22]$_DFFE_PP0P_
u_register_file.discarded_symbols[23]$_DFFE_PP0P_
u_register_file.discarded_symbols[24]$_DFFE_PP0P_
u_register_file.discarded_symbols[25]$_DFFE_PP0P_
u_register_file.discarded_symbols[26]$_DFFE_PP0P_
u_register_file.discarded_symbols[27]$_DFFE_PP0P_
u_register_file.discarded_symbols[28]$_DFFE_PP0P_
u_register_file.discarded_symbols[29]$_DFFE_PP0P_
u_register_file.discarded_symbols[2]$_DFFE_PP0P_
u_register_file.discarded_symbols[30]$_DFFE_PP0P_
u_register_file.discarded_symbols[31]$_DFFE_PP0P_
u_register_file.discarded_symbols[3]$_DFFE_PP0P_
u_register_file.discarded_symbols[4]$_DFFE_PP0P_
u_register_file.discarded_symbols[5]$_DFFE_PP0P_
u_register_file.discarded_symbols[6]$_DFFE_PP0P_
u_register_file.discarded_symbols[7]$_DFFE_PP0P_
u_register_file.discarded_symbols[8]$_DFFE_PP0P_
u_register_file.discarded_symbols[9]$_DFFE_PP0P_
u_register_file.illegal_tags[0]$_DFF_PP0_
u_register_file.illegal_tags[10]$_DFF_PP0_
u_register_file.illegal_tags[11]$_DFF_PP0_
u_register_file.illegal_tags[12]$_DFF_PP0_
u_register_file.illegal_tags[13]$_DFF_PP0_
u_register_file.illegal_tags[14]$_DFF_PP0_
u_register_file.illegal_tags[15]$_DFF_PP0_
u_register_file.illegal_tags[16]$_DFF_PP0_
u_register_file.illegal_tags[17]$_DFF_PP0_
u_register_file.illegal_tags[18]$_DFF_PP0_
u_register_file.illegal_tags[19]$_DFF_PP0_
u_register_file.illegal_tags[1]$_DFF_PP0_
u_register_file.illegal_tags[20]$_DFF_PP0_
u_register_file.illegal_tags[21]$_DFF_PP0_
u_register_file.illegal_tags[22]$_DFF_PP0_
u_register_file.illegal_tags[23]$_DFF_PP0_
u_register_file.illegal_tags[24]$_DFF_PP0_
u_register_file.illegal_tags[25]$_DFF_PP0_
u_register_file.illegal_tags[26]$_DFF_PP0_
u_register_file.illegal_tags[27]$_DFF_PP0_
u_register_file.illegal_tags[28]$_DFF_PP0_
u_register_file.illegal_tags[29]$_DFF_PP0_
u_register_file.illegal_tags[2]$_DFF_PP0_
u_register_file.illegal_tags[30]$_DFF_PP0_
u_register_file.illegal_tags[31]$_DFF_PP0_
u_register_file.illegal_tags[3]$_DFF_PP0_
u_register_file.illegal_tags[4]$_DFF_PP0_
u_register_file.illegal_tags[5]$_DFF_PP0_
u_register_file.illegal_tags[6]$_DFF_PP0_
u_register_file.illegal_tags[7]$_DFF_PP0_
u_register_file.illegal_tags[8]$_DFF_PP0_
u_register_file.illegal_tags[9]$_DFF_PP0_
u_register_file.packets_failed[0]$_DFFE_PP0P_
u_register_file.packets_failed[10]$_DFFE_PP0P_
u_register_file.packets_failed[11]$_DFFE_PP0P_
u_register_file.packets_failed[12]$_DFFE_PP0P_
u_register_file.packets_failed[13]$_DFFE_PP0P_
u_register_file.packets_failed[14]$_DFFE_PP0P_
u_register_file.packets_failed[15]$_DFFE_PP0P_
u_register_file.packets_failed[16]$_DFFE_PP0P_
u_register_file.packets_failed[17]$_DFFE_PP0P_
u_register_file.packets_failed[18]$_DFFE_PP0P_
u_register_file.packets_failed[19]$_DFFE_PP0P_
u_register_file.packets_failed[1]$_DFFE_PP0P_
u_register_file.packets_failed[20]$_DFFE_PP0P_
u_register_file.packets_failed[21]$_DFFE_PP0P_
u_register_file.packets_failed[22]$_DFFE_PP0P_
u_register_file.packets_failed[23]$_DFFE_PP0P_
u_register_file.packets_failed[24]$_DFFE_PP0P_
u_register_file.packets_failed[25]$_DFFE_PP0P_
u_register_file.packets_failed[26]$_DFFE_PP0P_
u_register_file.packets_failed[27]$_DFFE_PP0P_
u_register_file.packets_failed[28]$_DFFE_PP0P_
u_register_file.packets_failed[29]$_DFFE_PP0P_
u_register_file.packets_failed[2]$_DFFE_PP0P_
u_register_file.packets_failed[30]$_DFFE_PP0P_
u_register_file.packets_failed[31]$_DFFE_PP0P_
u_register_file.packets_failed[3]$_DFFE_PP0P_
u_register_file.packets_failed[4]$_DFFE_PP0P_
u_register_file.packets_failed[5]$_DFFE_PP0P_
u_register_file.packets_failed[6]$_DFFE_PP0P_
u_register_file.packets_failed[7]$_DFFE_PP0P_
u_register_file.packets_failed[8]$_DFFE_PP0P_
u_register_file.packets_failed[9]$_DFFE_PP0P_
u_register_file.packets_good[0]$_DFFE_PP0P_
u_register_file.packets_good[10]$_DFFE_PP0P_
u_register_file.packets_good[11]$_DFFE_PP0P_
u_register_file.packets_good[12]$_DFFE_PP0P_
u_register_file.packets_good[13]$_DFFE_PP0P_
u_register_file.packets_good[14]$_DFFE_PP0P_
u_register_file.packets_good[15]$_DFFE_PP0P_
u_register_file.packets_good[16]$_DFFE_PP0P_
u_register_file.packets_good[17]$_DFFE_PP0P_
u_register_file.packets_good[18]$_DFFE_PP0P_
u_register_file.packets_good[19]$_DFFE_PP0P_
u_register_file.packets_good[1]$_DFFE_PP0P_
u_register_file.packets_good[20]$_DFFE_PP0P_
u_register_file.packets_good[21]$_DFFE_PP0P_
u_register_file.packets_good[22]$_DFFE_PP0P_
u_register_file.packets_good[23]$_DFFE_PP0P_
u_register_file.packets_good[24]$_DFFE_PP0P_
u_register_file.packets_good[25]$_DFFE_PP0P_
u_register_file.packets_good[26]$_DFFE_PP0P_
u_register_file.packets_good[27]$_DFFE_PP0P_
u_register_file.packets_good[28]$_DFFE_PP0P_
u_register_file.packets_good[29]$_DFFE_PP0P_
u_register_file.packets_good[2]$_DFFE_PP0P_
u_register_file.packets_good[30]$_DFFE_PP0P_
u_register_file.packets_good[31]$_DFFE_PP0P_
u_register_file.packets_good[3]$_DFFE_PP0P_
u_register_file.packets_good[4]$_DFFE_PP0P_
u_register_file.packets_good[5]$_DFFE_PP0P_
u_register_file.packets_good[6]$_DFFE_PP0P_
u_register_file.packets_good[7]$_DFFE_PP0P_
u_register_file.packets_good[8]$_DFFE_PP0P_
u_register_file.packets_good[9]$_DFFE_PP0P_
u_register_file.read_result[0]$_DFFE_PP_
