# Drain credit wiring

# The count and arrival_valid flops have QN only, so the AOI21 gets its
# true inputs from a NOR2 of count[0] and arrival_valid and an inverter on
# count[1]. The old space net stays on the count[1] next-state gate, which
# the synthesis built from it.

# Form count[0] and arrival_valid
eco_net eco_drain_credit_pair
eco_connect spare_g03_nor2_l0 A net3905
eco_connect spare_g03_nor2_l0 B net3434
eco_connect spare_g03_nor2_l0 Y eco_drain_credit_pair

# Invert count[1]
eco_net eco_drain_credit_count1
eco_connect spare_g03_inv_l0 A _03279_
eco_connect spare_g03_inv_l0 Y eco_drain_credit_count1

# Form space under two rows
eco_net eco_drain_credit_space
eco_connect spare_g03_aoi21_l0 A1 eco_drain_credit_pair
eco_connect spare_g03_aoi21_l0 A2 eco_drain_credit_pair
eco_connect spare_g03_aoi21_l0 B eco_drain_credit_count1
eco_connect spare_g03_aoi21_l0 Y eco_drain_credit_space

# Invert space for the row read
eco_net eco_drain_credit_space_n
eco_connect spare_g03_inv_l1 A eco_drain_credit_space
eco_connect spare_g03_inv_l1 Y eco_drain_credit_space_n

# Move the acknowledge pop and the row read onto the new space
eco_connect rebuffer3002 A eco_drain_credit_space
eco_connect remap3604 A eco_drain_credit_space_n
