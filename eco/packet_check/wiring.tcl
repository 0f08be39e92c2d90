# Packet check wiring

# Form the new range term from the buffered head_slot bits
eco_net eco_packet_check_in_range
eco_connect spare_g00_oai21_l0 A1 net2142
eco_connect spare_g00_oai21_l0 A2 net2141
eco_connect spare_g00_oai21_l0 B net2144
eco_connect spare_g00_oai21_l0 Y eco_packet_check_in_range

# Replace slot_in_range at its two gates
# The OR2 keeps !head_slot[2] on A, which the new term already covers.
eco_connect _14782_ B eco_packet_check_in_range
eco_connect _18749_ A2 eco_packet_check_in_range
eco_connect _18749_ A3 eco_packet_check_in_range

# Show slot 5 as never loaded
# The SELECT check and the acknowledge mask take no range term, since slots
# 6 and 7 read as empty. Slot 5's term (not slot 5, or not loaded) is held
# at 1 by head_slot[2] in place of the loaded flag.
eco_connect _14764_ B2 net2144
