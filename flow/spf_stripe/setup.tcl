# Stripe tile settings

# Outline of release 1.0, sized then for 58% utilization at about one wide by
# three tall, and kept since. The floorplan check holds the placement to that
# start.
set utilization 0.58
set core_sites 669
set core_rows 416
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
set scan_row_height 4.32

# Sign-off modes, each timed at both corners
set mode_sdcs {func constraints/spf_stripe_func.sdc shift constraints/spf_stripe_shift.sdc}

# Routing, with M1 left to the cells' pins
set signal_layers M2-M6
set clock_layers M4-M6

# Placement
set place_density 0.68

# Spares: every cell within this many microns of a whole group, and a group
# beside each change case's registers within the reach that their slack
# leaves for the detour (name, registers, groups, reach in um)
set spare_reach 20.0
set spare_cases {
  saturation_flag {u_pe*.alu_overflow_r3*} 1 10.0
}

# Lane anchors: R1 and R5 registers stand in columns this many sites inside
# the core edge, past the end caps
set anchor_inset_sites 4
set anchor_column_sites 30

# Clock tree: BUFx12 throughout, skew held to half the tile's 60 ps so that
# routing and the corners have room
set clock_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 30

# Repair after the tree. Hold is padded by 6 ps, the most by which a tile's
# hold was seen to read worse in flat timing than alone.
set setup_margin 5
set hold_margin 6
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Global routing: a quarter of each layer's tracks kept back for the router
set routing_adjustment 0.25
