# Compare of the row before in element 1

# Restore the compare's polarity
eco_net eco_added_register_compare
eco_connect spare_g16_inv_l0 A _03579_
eco_connect spare_g16_inv_l0 Y eco_added_register_compare

# Register it on gclk_r4
eco_net eco_added_register_previous_n
eco_connect spare_g16_dffhqn_l0 CLK clknet_leaf_4__03675_
eco_connect spare_g16_dffhqn_l0 D eco_added_register_compare
eco_connect spare_g16_dffhqn_l0 QN eco_added_register_previous_n

# Feed the condition select
eco_connect _21008_ B2 eco_added_register_previous_n
