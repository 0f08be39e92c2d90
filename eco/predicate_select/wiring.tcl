# Predicate select at R5 in element 5

# Form take_result again
eco_net eco_predicate_select_take
eco_connect spare_g11_nor2_l0 A _03552_
eco_connect spare_g11_nor2_l0 B net1210
eco_connect spare_g11_nor2_l0 Y eco_predicate_select_take

# Drop compare_r4 from the select
eco_net eco_predicate_select_pass
eco_connect spare_g11_nand2_l0 A eco_predicate_select_take
eco_connect spare_g11_nand2_l0 B _03590_
eco_connect spare_g11_nand2_l0 Y eco_predicate_select_pass

# Drive the lane multiplexers from it
eco_connect _13253_ A eco_predicate_select_pass
