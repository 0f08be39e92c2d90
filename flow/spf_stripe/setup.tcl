# Stripe tile settings

# Outline
set utilization 0.58
set aspect_ratio 3.0
set core_margin 1.08
set lanes 8

# Pins
set side_pin_layer M4
set north_pin_layer M5
set north_pin_step 4

# Scan
set scan_enable_port scan_en
set scan_buffer BUFx2_ASAP7_75t_L
set scan_column_width 2.16

# Routing, with M1 left to the cells' pins
set signal_layers M2-M6
set clock_layers M4-M6

# Placement
set place_density 0.68
