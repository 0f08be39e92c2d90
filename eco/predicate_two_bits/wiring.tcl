# Predicate on two bits in element 1

# Invert the predicate bit match
# The legal-opcode term stands in for a logic 1, since the group has no tie-high.
# When it is low the OA211 holds use_r2 low whatever the XOR gives.
eco_net eco_predicate_two_bits_bit
eco_connect spare_g02_xor2_l0 A _12740_
eco_connect spare_g02_xor2_l0 B _12224_
eco_connect spare_g02_xor2_l0 Y eco_predicate_two_bits_bit

# Compare the lane condition with the sense
eco_net eco_predicate_two_bits_lane
eco_connect spare_g02_xor2_l1 A _03491_
eco_connect spare_g02_xor2_l1 B _01665_
eco_connect spare_g02_xor2_l1 Y eco_predicate_two_bits_lane

# Join both mismatches
eco_net eco_predicate_two_bits_match
eco_connect spare_g02_oai21_l0 A1 eco_predicate_two_bits_bit
eco_connect spare_g02_oai21_l0 A2 eco_predicate_two_bits_lane
eco_connect spare_g02_oai21_l0 B _12224_
eco_connect spare_g02_oai21_l0 Y eco_predicate_two_bits_match

# Feed the use decision
eco_connect _21493_ A1 eco_predicate_two_bits_match
