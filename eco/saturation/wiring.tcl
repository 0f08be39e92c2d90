# Saturation on SHR in element 7

# Decode opcode bits 2 to 0
eco_net eco_saturation_low_bits_n
eco_connect spare_g15_nand2_l0 A _04694_
eco_connect spare_g15_nand2_l0 B _05459_
eco_connect spare_g15_nand2_l0 Y eco_saturation_low_bits_n

# Gate shl_overflow with bit 3
eco_net eco_saturation_shift_n
eco_connect spare_g15_nand2_l1 A _03505_
eco_connect spare_g15_nand2_l1 B _12514_
eco_connect spare_g15_nand2_l1 Y eco_saturation_shift_n

# Form the SHR term
eco_net eco_saturation_term
eco_connect spare_g15_nor2_l0 A eco_saturation_low_bits_n
eco_connect spare_g15_nor2_l0 B eco_saturation_shift_n
eco_connect spare_g15_nor2_l0 Y eco_saturation_term

# Register it on gclk_r3
eco_net eco_saturation_shr_n
eco_connect spare_g15_dffhqn_l0 CLK clknet_leaf_5__03676_
eco_connect spare_g15_dffhqn_l0 D eco_saturation_term
eco_connect spare_g15_dffhqn_l0 QN eco_saturation_shr_n

# OR it into alu_overflow_r3
eco_net eco_saturation_flag
eco_connect spare_g15_nand2_l2 A _03573_
eco_connect spare_g15_nand2_l2 B eco_saturation_shr_n
eco_connect spare_g15_nand2_l2 Y eco_saturation_flag

# Feed the select chain
eco_net eco_saturation_flag_n
eco_connect spare_g15_inv_l0 A eco_saturation_flag
eco_connect spare_g15_inv_l0 Y eco_saturation_flag_n
eco_connect rebuffer774 A eco_saturation_flag_n
