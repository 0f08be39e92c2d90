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
# Each memory's clock gate is tapped where the tree runs 60 ps ahead of the
# nearest leaf at SS (flow/spf_fabric/clock.tcl). Three levels up, the
# release 2.2 rule, gave 103.7 ps of block skew once the queue's store stood
# in the north strip.
set memory_tap_levels 3
set memory_tap_lead 60.0
set memory_gate_cell ICGx4_ASAP7_75t_R

# Repair after the tree. Before routing, hold is repaired only where an end
# misses by more than 15 ps: the estimated clock wires read the registers
# behind s_axis 25 to 30 ps later than the extracted routes do, and a repair
# to +6 ps there left them at +35 ps in the routed layout. The ECO on the
# extracted routes repairs every end to its own margin.
set setup_margin 5
set hold_margin -15

# The constraints' hold uncertainty, to which hold_receivers add
set hold_uncertainty 8

set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# The ECO repairs every end under 5 ps of hold. The port budgets count from
# one reference register, which a session with both corners chooses for the
# two together and the sign-off for each corner alone. At FF the sign-off's
# stood 12 ps earlier than the flow's, which takes that much hold from every
# path from an input port and gives it to the outputs, and the sign-off read
# one such path at -0.1 ps after a repair to 16 ps. The paths from these
# inputs are repaired with their minimum budgets 15 ps earlier.
set eco_hold_margin 5
set hold_input_ports {s_axis_* m_axis_tready scan_in*}
set hold_input_extra 15
set hold_receivers {}

# Sign-off modes, each timed at both corners
set mode_sdcs {func constraints/spf_fabric_func.sdc shift constraints/spf_fabric_shift.sdc}

# Global routing: a quarter of each layer's tracks kept back for the router
set routing_adjustment 0.25

# Clock pins of the registers that the given nets reach through buffers and
# logic, stopping at the first register on each path
proc receive_clock_pins {nets {source NULL}} {
  set registers [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || $inst eq $source || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set pins {}
  foreach name [dict keys $registers] {
    lappend pins [sta::find_pin $name/CLK]
  }
  return $pins
}

proc boundary_receive_clock_pins {tile_name} {
  set tile [[ord::get_db_block] findInst $tile_name]
  set nets {}
  foreach iterm [$tile getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return [receive_clock_pins $nets $tile]
}

proc port_receive_clock_pins {pattern} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  return [receive_clock_pins $nets]
}

# Repair hold everywhere to the margin, then once more with the minimum
# budgets of hold_input_ports hold_input_extra ps earlier, and with the
# extra hold uncertainty of each entry of hold_receivers (a command that
# returns the clock pins of the receiving registers, and the extra in ps) on
# those registers, whose scan inputs are left out of that pass, since a scan
# path depends on no tile. Both are set in the first mode, which times the
# functional paths, and the constraints are read again afterwards.
if {[info procs repair_hold] ne "" && [info procs repair_hold_everywhere] eq ""} {
  rename repair_hold repair_hold_everywhere
}
proc repair_hold {{margin ""}} {
  repair_hold_everywhere $margin
  set ports [get_ports $::hold_input_ports]
  puts "hold: [llength $ports] input ports repaired with budgets $::hold_input_extra ps earlier"
  set_input_delay {*}$::outside -min [expr {-$::hold_input_extra}] $ports
  set scan_pins {}
  foreach {command extra} $::hold_receivers {
    set pins [{*}$command]
    puts "hold: [llength $pins] registers of '$command' repaired with $extra ps more hold uncertainty"
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $extra}] $pins
    foreach pin $pins {
      set scan_input [sta::find_pin [regsub {/CLK$} [get_full_name $pin] /SI]]
      if {$scan_input ne "NULL" && $scan_input ne ""} {
        lappend scan_pins $scan_input
      }
    }
  }
  if {[llength $scan_pins]} {
    set_false_path -hold -to $scan_pins
  }
  repair_hold_everywhere $margin
  if {[llength $scan_pins]} {
    unset_path_exceptions -hold -to $scan_pins
  }
  foreach {command extra} $::hold_receivers {
    unset_clock_uncertainty -hold [{*}$command]
  }
  read_constraints
}
