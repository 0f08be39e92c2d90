# Stripe tile power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, supply pins on M6 for the top's M7 straps
define_pdn_grid -name stripe_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid stripe_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid stripe_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid stripe_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid stripe_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35 -extend_to_boundary
add_pdn_connect -grid stripe_grid -layers {M1 M2}
add_pdn_connect -grid stripe_grid -layers {M2 M5}
add_pdn_connect -grid stripe_grid -layers {M5 M6}
pdngen
