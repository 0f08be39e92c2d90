# Fabric top level settings

# Outline of release 1.0, sized then for 52% utilization and kept since, so
# that the LEF, the pins and the bump array stay. The floorplan check holds
# the placement to that start.
set utilization 0.52
set die_width 492.480
set west_column 70.848
set channel_width 10.0
set channel_width_max 12.0
set south_strip 28.0
set north_strip 17.0
set core_margin 2.16

# Tiles stand on a grid that keeps their rows, their M4 pins and their M5 pins
# on the top's own rows and tracks
set tile_grid_x 0.432
set tile_grid_y 2.16

# Bump array that the SoC must give, as offsets from the die's south-west
# corner. VDD and VSS alternate every 50 um along each row, the rows stand
# 100 um apart, and each row starts with the other net, so each net has one
# bump in 10,000 um2. The memories stand on the bump rows.
set bump_pitch 50.0
set bump_row_pitch 100.0
set bump_x0 10.0
set bump_y0 29.8

# Memories sit on the M4 track pitch, so that their pins are on track
set sram_grid_y 0.048
set macro_halo 1.08

# Keep-out for the SoC's monitor, on the south edge
set keepout_size 25.0
set keepout_offset 10.0
set keepout_layers {M1 M2 M3 M4}

# Control and credit groups above each tile
set group_margin 1.08

# Pins
set pin_file pins/spf_fabric.pins
set side_pin_layer M4
set north_pin_layer M5
set north_pin_step 4

# Scan
set scan_enable_port scan_en
set scan_buffer BUFx2_ASAP7_75t_L
set scan_column_width 4.32
set scan_row_height 4.32

# The top's flops west of the tile row's middle lead each chain into tile 0,
# the others follow it out of tile 7
proc scan_leads {x y} {
  if {![info exists ::scan_row_middle]} {
    set tiles [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
      expr {[[$inst getMaster] getName] eq "spf_stripe" ? [$inst getName] : [continue]}
    }]]
    set first [[ord::get_db_block] findInst [lindex $tiles 0]]
    set last [[ord::get_db_block] findInst [lindex $tiles end]]
    set ::scan_row_middle [expr {([[$first getBBox] xMin] + [[$last getBBox] xMax]) / 2}]
  }
  return [expr {$x < $::scan_row_middle}]
}

# Routing, with M1 left to the cells' pins and M8 and M9 to the power mesh
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.55
set place_start 2_4_pins

# Spares: groups beside each change case's registers, within the reach that
# their slack leaves for the detour (name, registers, groups, reach in um),
# then beside these units, then every cell within the general reach, counted
# in bins of this size
set spare_cases {
  parser_check {u_parser.state* u_parser.packet_legal*} 1 40.0
  skip_enable {u_skip.demand* u_skip.mask_result*} 2 40.0
  drain_credit {u_drain.count* u_drain.arrival_valid*} 1 10.0
}
set spare_units {u_feeder.* u_ctl_chain*}
set spare_reach 40.0
set spare_bin 2.0

# Spare candidates: bins within two bins of a cell, since with plain channels
# the south strip holds only a row of buffers under the tiles
set spare_candidate_spread 2

# Clock tree. The tiles get a binary tree of their own in the north strip,
# whose buffers stand over the channels, clear of the control fences.
set clock_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 30
set tile_tree_buffer BUFx12_ASAP7_75t_L
set tile_tree_height 2.16
set clock_delay_buffer BUFx4_ASAP7_75t_L
set memory_tap_levels 3
set memory_gate_cell ICGx4_ASAP7_75t_R

# Repair after the tree
set setup_margin 5
set hold_margin 6
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# The ECO repairs every end under 12 ps of hold. The port budgets count from
# one reference register, which a session with both corners chooses for the
# two together and the sign-off for each corner alone; the choices stood
# 8.3 ps apart at FF on the input ports.
set eco_hold_margin 12

# Sign-off modes, each timed at both corners
set mode_sdcs {func constraints/spf_fabric_func.sdc shift constraints/spf_fabric_shift.sdc}

# Global routing: a quarter of each layer's tracks kept back for the router
set routing_adjustment 0.25
