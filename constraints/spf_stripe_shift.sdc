# Stripe tile, scan shift mode

create_clock -name clk -period 5000 [get_ports clk]

# Hold scan_en high while the chains shift at 200 MHz
set_case_analysis 1 [get_ports scan_en]

source constraints/spf_stripe_interface.sdc
