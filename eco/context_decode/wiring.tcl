# Context 5 passes the row through

# OR the low context bits
eco_net eco_context_decode_low
eco_connect spare_g03_nand2_l0 A _03488_
eco_connect spare_g03_nand2_l0 B _03487_
eco_connect spare_g03_nand2_l0 Y eco_context_decode_low

# Invert them for the enable
eco_net eco_context_decode_low_n
eco_connect spare_g03_inv_l0 A eco_context_decode_low
eco_connect spare_g03_inv_l0 Y eco_context_decode_low_n

# Replace ctl_context_q[1] in the enable
eco_connect _13039_ A2 eco_context_decode_low_n
