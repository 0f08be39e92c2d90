# Flow setup

set block $::env(BLOCK)
set build_dir $::env(BLOCK_BUILD_DIR)
set flow_dir flow/$block
set sdc_file $::env(BLOCK_SDC)
source flow/common/spares.tcl

# Read the kit, with the slow corner for setup and the fast one for hold
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}] {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# Load a netlist or the database of an earlier stage, with the constraints
proc load_netlist {netlist} {
  read_verilog $netlist
  link_design $::block
  read_constraints
  set_layer_parasitics
}

proc load_stage {name} {
  read_db $::build_dir/$name.odb
  read_constraints
  set_layer_parasitics
}

# Read the constraints. A block that lists its sign-off modes in mode_sdcs is
# timed in each mode at both corners, so that repair sees scan_en held as
# sign-off holds it. The scenes slow and fast then time the first mode.
proc read_constraints {} {
  if {![info exists ::mode_sdcs]} {
    read_sdc $::sdc_file
    return
  }
  foreach {mode file} $::mode_sdcs {
    read_sdc -mode $mode $file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $::mode_sdcs 0]
  if {[info exists ::mode_scenes]} {
    return
  }
  foreach {mode file} $::mode_sdcs {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
  }
  set ::mode_scenes 1
}

# Report the functional mode on its own, with scan_en held low as sign-off
# holds it, unless the modes have scenes of their own
proc report_functional_timing {name} {
  if {[info exists ::mode_scenes]} {
    return
  }
  set_case_analysis 0 [get_ports $::scan_enable_port]
  report_corner_timing $name
}

# Estimate wires with the kit's figures, and clock wires as on M5, where
# the tree is routed, rather than by the kit's mean over all layers
proc set_layer_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
  if {[info exists ::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
  }
}

# Repair hold where an end misses the margin. The tool's hook (tools/) adds
# the options that leave the ends that meet it as they are, since the repair
# otherwise pads every narrow end with spare slack. A block that lists
# hold_delay_cells lets the repair use the kit's delay cells, which the
# platform's rules bar everywhere else: one of them holds a path as long as a
# chain of four to six small buffers.
proc repair_hold {{margin ""}} {
  if {$margin eq ""} {
    set margin $::hold_margin
  }
  set options [expr {[info exists ::hold_repair_options] ? $::hold_repair_options : {}}]
  if {[info exists ::hold_delay_cells]} {
    unset_dont_use $::hold_delay_cells
  }
  repair_timing -hold -hold_margin $margin {*}$options
  if {[info exists ::hold_delay_cells]} {
    set_dont_use $::hold_delay_cells
  }
}

# Save a stage as database, DEF and netlist
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  write_verilog $::build_dir/$name.v
  puts "saved stage $name in $::build_dir"
}

# Timing summary; setup binds at the slow corner and hold at the fast one
proc report_stage_timing {name} {
  set report $::build_dir/${name}_timing.rpt
  report_worst_slack -max > $report
  report_tns -max >> $report
  report_worst_slack -min >> $report
  report_tns -min >> $report
  report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} >> $report
  report_checks -path_delay max -corner slow -from [all_registers] -to [all_registers] -group_path_count 10 >> $report
  report_checks -path_delay min -corner fast -group_path_count 5 >> $report
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# Cell count, area, utilization and the share of SLVT cells, with the spares
# counted apart and their area in the utilization
proc report_stage_cells {name} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set spares 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[is_spare $inst]} {
      incr spares
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set report [open $::build_dir/${name}_cells.rpt w]
  puts $report "cells $cells"
  puts $report "slvt_cells $slvt"
  puts $report "spare_cells $spares"
  puts $report "cell_area_um2 [format %.1f $area]"
  puts $report "utilization [format %.3f [expr {$area / $core_area}]]"
  close $report
  puts [format "%s: %d cells and %d spares, %.1f%% SLVT, %.1f um2, utilization %.1f%%" $name $cells \
    $spares [expr {100.0 * $slvt / $cells}] $area [expr {100.0 * $area / $core_area}]]
}

# Setup and hold at each corner, in ps
proc report_corner_timing {name} {
  set report [open $::build_dir/${name}_corners.rpt w]
  puts $report "corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps"
  foreach scene [sta::scenes] {
    set values {}
    foreach kind {max min} {
      lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $kind]]
      lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $kind]]
    }
    set line [format "%s %.1f %.1f %.1f %.1f" [$scene name] {*}$values]
    puts $report $line
    puts "$name: $line"
  }
  close $report
}

# Extract the routed wires and time with them. The SPEF is written and read
# back, since the router's session times nothing from a bare extraction.
proc load_extraction {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  read_spef $::build_dir/$name.spef
}
