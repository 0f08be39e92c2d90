# Skip enable wiring

# Each demand bit takes NAND2(inverted next value, inverted mask_start). The
# inverter that drove D is turned round onto mask_start (net2104) to give the
# second input, so that it keeps a load.

# Set demand[0] on mask_start
eco_net eco_skip_enables_demand0
eco_connect spare_g02_nand2_l0 A _12320_
eco_connect _19820_ A net2104
eco_connect spare_g02_nand2_l0 B _12321_
eco_connect spare_g02_nand2_l0 Y eco_skip_enables_demand0
eco_connect {u_skip.demand[0]$_DFFE_PP_} D eco_skip_enables_demand0

# Set demand[1] on mask_start
eco_net eco_skip_enables_demand1
eco_connect spare_g02_nand2_sl0 A _12330_
eco_connect _19830_ A net2104
eco_connect spare_g02_nand2_sl0 B _12331_
eco_connect spare_g02_nand2_sl0 Y eco_skip_enables_demand1
eco_connect {u_skip.demand[1]$_DFFE_PP_} D eco_skip_enables_demand1

# Set demand[2] on mask_start
eco_net eco_skip_enables_demand2
eco_connect spare_g02_nand2_l1 A _12340_
eco_connect _19840_ A net2104
eco_connect spare_g02_nand2_l1 B _12341_
eco_connect spare_g02_nand2_l1 Y eco_skip_enables_demand2
eco_connect {u_skip.demand[2]$_DFFE_PP_} D eco_skip_enables_demand2

# Set demand[3] on mask_start
eco_net eco_skip_enables_demand3
eco_connect spare_g01_nand2_l1 A _12354_
eco_connect _19854_ A net2104
eco_connect spare_g01_nand2_l1 B _12355_
eco_connect spare_g01_nand2_l1 Y eco_skip_enables_demand3
eco_connect {u_skip.demand[3]$_DFFE_PP_} D eco_skip_enables_demand3

# Set demand[4] on mask_start
eco_net eco_skip_enables_demand4
eco_connect spare_g02_nand2_l2 A _12364_
eco_connect _19864_ A net2104
eco_connect spare_g02_nand2_l2 B _12365_
eco_connect spare_g02_nand2_l2 Y eco_skip_enables_demand4
eco_connect {u_skip.demand[4]$_DFFE_PP_} D eco_skip_enables_demand4

# Set demand[5] on mask_start
eco_net eco_skip_enables_demand5
eco_connect spare_g01_nand2_l0 A _12374_
eco_connect _19874_ A net2104
eco_connect spare_g01_nand2_l0 B _12375_
eco_connect spare_g01_nand2_l0 Y eco_skip_enables_demand5
eco_connect {u_skip.demand[5]$_DFFE_PP_} D eco_skip_enables_demand5

# Set demand[6] on mask_start
eco_net eco_skip_enables_demand6
eco_connect spare_g01_nand2_sl0 A _12376_
eco_connect _19876_ A net2104
eco_connect spare_g01_nand2_sl0 B _12377_
eco_connect spare_g01_nand2_sl0 Y eco_skip_enables_demand6
eco_connect {u_skip.demand[6]$_DFFE_PP_} D eco_skip_enables_demand6

# Set demand[7] on mask_start
eco_net eco_skip_enables_demand7
eco_connect spare_g01_nand2_l2 A _12386_
eco_connect _19886_ A net2104
eco_connect spare_g01_nand2_l2 B _12387_
eco_connect spare_g01_nand2_l2 Y eco_skip_enables_demand7
eco_connect {u_skip.demand[7]$_DFFE_PP_} D eco_skip_enables_demand7
