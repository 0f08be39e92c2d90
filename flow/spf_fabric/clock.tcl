# Fabric top level clock tree

source flow/common/setup.tcl
source flow/common/scan.tcl
source $flow_dir/setup.tcl
source flow/spf_fabric/clock_arrivals.tcl
load_stage 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers

set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block_db findBTerm clk] getNet]

proc place_buffer {master_name name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Take the tiles and the memories' clock gates off the clock before the tree
# is built, since the tree builder would give them a macro tree of their own,
# apart from the registers
lassign [clock_sinks] tile_pins memory_pins register_pins
set memory_gates [memory_clock_gates $memory_pins]
foreach iterm [concat $tile_pins [lmap gate $memory_gates {$gate findITerm CLK}]] {
  $iterm disconnect
}
puts "clock: [llength $register_pins] registers, [llength $memory_pins] memory clock pins behind\
  [llength $memory_gates] clock gates, [llength $tile_pins] tiles"

# Build the register tree
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_buffer $clock_buffer -max_skew $clock_max_skew
set register_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_roots $iterm
  }
}

# Clock each memory's gates from the tree a few levels above the nearest
# ungated leaf, so that the memory's clock pins come early enough for its
# 50 ps hold without buffers on every input. Each gate stands beside the
# clock pin that it drives, in a size that drives the pin's 25 fF with a
# clock slew.
proc ungated {net} {
  while {$net ne $::clock_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $::clock_buffer} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

proc tap_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock: [$net getName] has no driver"
}

# Where a level gives the lead in ps, walk up from the leaf by arrival rather
# than by a count of levels, since the tree's leaves stand at unequal depths
if {[info exists memory_tap_lead]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

set leaves {}
foreach net [$block_db getNets] {
  if {[$net getSigType] ne "CLOCK" || ![ungated $net]} {
    continue
  }
  set driver ""
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] isSequential]} {
      set drives_register 1
    }
  }
  if {$driver ne "" && $drives_register} {
    lappend leaves [list $driver {*}[$driver getLocation]]
  }
}

foreach gate $memory_gates {
  set pin ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin $iterm
    }
  }
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set tap [[$best findITerm A] getNet]
  if {[info exists memory_tap_lead]} {
    set leaf_arrival [mid_arrival [iterm_pin [$best findITerm Y]] slow]
    set level 1
    while {$tap ne $clock_net} {
      set driver [tap_driver $tap]
      if {$leaf_arrival - [mid_arrival [iterm_pin [$driver findITerm Y]] slow] >= $memory_tap_lead} {
        break
      }
      set tap [[$driver findITerm A] getNet]
      incr level
    }
  } else {
    for {set level 1} {$level < $memory_tap_levels && $tap ne $clock_net} {incr level} {
      set tap [[[tap_driver $tap] findITerm A] getNet]
    }
  }
  set box [[$pin getInst] getBBox]
  set outward [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  $gate swapMaster [[ord::get_db] findMaster $memory_gate_cell]
  $gate setLocation [expr {round($x + $outward * ($macro_halo + 1.5) * $dbu)}] [expr {round($y)}]
  [$gate findITerm CLK] connect $tap
  puts [format "clock: %s on %s, %d levels above the leaf %.1f um away" [$gate getName] \
    [$tap getName] $level [expr {$best_distance / double($dbu)}]]
}

# Build the tile tree as a binary tree over the tile clock pins from west to
# east. Each buffer stands in the north strip midway over the pins that it
# serves, so that the branches of a level have the same length.
set tile_pins [lsort -real -index 0 [lmap iterm $tile_pins {
  lassign [$iterm getAvgXY] found x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm
}]]
set tree_y [expr {[lindex $tile_pins 0 1] + $tile_tree_height}]
set tile_tree_insts {}
set tile_tree_nets {}
proc build_tile_tree {pins input level index} {
  set x [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2.0}]
  set net [odb::dbNet_create [ord::get_db_block] clk_tiles_${level}_$index]
  $net setSigType CLOCK
  lappend ::tile_tree_nets $net
  lappend ::tile_tree_insts [place_buffer $::tile_tree_buffer clk_tiles_buf_${level}_$index $x $::tree_y $input $net]
  if {[llength $pins] <= 2} {
    foreach pin $pins {
      [lindex $pin 2] connect $net
    }
    return
  }
  set half [expr {[llength $pins] / 2}]
  build_tile_tree [lrange $pins 0 [expr {$half - 1}]] $net [expr {$level + 1}] [expr {2 * $index}]
  build_tile_tree [lrange $pins $half end] $net [expr {$level + 1}] [expr {2 * $index + 1}]
}

# Tiles in one row get one binary tree. Tiles in several rows get a root
# buffer over the north row's middle and a tree for each row below it, each
# row's buffers above its own tile pins; the branch to a lower row runs down
# the channel under the root.
set pins_by_row [dict create]
foreach pin $tile_pins {
  dict lappend pins_by_row [lindex $pin 1] $pin
}
set tile_row_ys [lsort -real -decreasing [dict keys $pins_by_row]]
if {[llength $tile_row_ys] == 1} {
  build_tile_tree $tile_pins $clock_net 0 0
} else {
  set north_pins [dict get $pins_by_row [lindex $tile_row_ys 0]]
  set ::tree_y [expr {[lindex $tile_row_ys 0] + $tile_tree_height}]
  set root_x [expr {([lindex $north_pins 0 0] + [lindex $north_pins end 0]) / 2.0}]
  set root_net [odb::dbNet_create $block_db clk_tiles_0_0]
  $root_net setSigType CLOCK
  lappend tile_tree_nets $root_net
  lappend tile_tree_insts [place_buffer $tile_tree_buffer clk_tiles_buf_0_0 $root_x $::tree_y $clock_net $root_net]
  set row_index 0
  foreach row_y $tile_row_ys {
    set ::tree_y [expr {$row_y + $tile_tree_height}]
    build_tile_tree [dict get $pins_by_row $row_y] $root_net 1 $row_index
    incr row_index
  }
}
set tile_root [$block_db findInst clk_tiles_buf_0_0]

# Legalize the new buffers and hold the tile tree where it stands
detailed_placement
foreach inst $tile_tree_insts {
  $inst setPlacementStatus FIRM
}

# Time the trees with the constraints that count from the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Return how much later the registers are clocked than the tile pins plus
# the tile's mean insertion delay, as the mean of the slow and fast corners
set tile_libs [list slow [lindex $::env(SLOW_LIBS) end] fast [lindex $::env(FAST_LIBS) end]]
proc register_lag {} {
  lassign [clock_sinks] tiles memories registers
  set lags {}
  foreach {scene lib} $::tile_libs {
    set tile_arrival [mean [arrivals $tiles $scene]]
    set slew [mean [lmap iterm $tiles {get_property [iterm_pin $iterm] slew_max}]]
    set insertion [mean [tile_insertion $lib $slew]]
    set register_arrival [mean [arrivals $registers $scene]]
    set memory_arrival [mean [arrivals $memories $scene]]
    set lag [expr {$register_arrival - $tile_arrival - $insertion}]
    puts [format "clock: %s: tile pins at %.1f ps, tile insertion %.1f ps, registers at %.1f ps, lag %.1f ps, memories at %.1f ps" \
      $scene $tile_arrival $insertion $register_arrival $lag $memory_arrival]
    lappend lags $lag
  }
  return [mean $lags]
}

# Balance the rows of a tree over several rows: delay one row's branch at its
# first buffer, one buffer at a time, until the southmost row's mean arrival
# at the slow and fast corners stands within half a buffer's delay of the
# northmost row's plus the level's row offset
proc row_arrival {row_pins} {
  set means {}
  foreach scene {slow fast} {
    lappend means [mean [arrivals [lmap pin $row_pins {lindex $pin 2}] $scene]]
  }
  return [mean $means]
}

set row_delays {}
if {[llength $tile_row_ys] > 1} {
  set offset [expr {[info exists tile_row_offset] ? $tile_row_offset : 0.0}]
  set row_buffer [expr {[info exists tile_row_delay_buffer] ? $tile_row_delay_buffer : $clock_delay_buffer}]
  set north_pins [dict get $pins_by_row [lindex $tile_row_ys 0]]
  set south_pins [dict get $pins_by_row [lindex $tile_row_ys end]]
  set south_branch clk_tiles_buf_1_[expr {[llength $tile_row_ys] - 1}]
  set error [expr {[row_arrival $south_pins] - [row_arrival $north_pins] - $offset}]
  puts [format "clock: the south row's tile pins stand %.1f ps from their offset of %.1f ps" $error $offset]

  # Trim first by the size of the north row's first buffer, which moves the
  # rows by a few ps where a delay buffer moves them by 15 to 20
  if {[info exists tile_row_trim_cells] && $error > 0} {
    set first [$block_db findInst clk_tiles_buf_1_0]
    set best [[$first getMaster] getName]
    set best_error $error
    foreach cell $tile_row_trim_cells {
      $first swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set trial [expr {[row_arrival $south_pins] - [row_arrival $north_pins] - $offset}]
      puts [format "clock: clk_tiles_buf_1_0 as %s puts the south row %.1f ps off its offset" $cell $trial]
      if {abs($trial) < abs($best_error)} {
        set best $cell
        set best_error $trial
      }
    }
    $first swapMaster [[ord::get_db] findMaster $best]
    detailed_placement
    estimate_parasitics -placement
    set error [expr {[row_arrival $south_pins] - [row_arrival $north_pins] - $offset}]
    puts [format "clock: clk_tiles_buf_1_0 kept as %s, the south row %.1f ps off its offset" $best $error]
  }
  set step_delay 0.0
  while {abs($error) > max(3.0, $step_delay / 2) && [llength $row_delays] < 10} {
    set name clk_tile_row_delay_[llength $row_delays]
    set branch [expr {$error > 0 ? "clk_tiles_buf_1_0" : $south_branch}]
    set buffer [insert_buffer -buffer_cell $row_buffer \
      -load_pins [list [iterm_pin [[$block_db findInst $branch] findITerm A]]] \
      -buffer_name $name -net_name ${name}_net]
    lappend row_delays [get_full_name $buffer]
    detailed_placement
    estimate_parasitics -placement
    set next [expr {[row_arrival $south_pins] - [row_arrival $north_pins] - $offset}]
    set step_delay [expr {abs($error - $next)}]
    puts [format "clock: %s ahead of %s moves the south row from %.1f to %.1f ps off its offset" $name $branch $error $next]
    set error $next
  }
  if {[llength $row_delays]} {
    set_dont_touch $row_delays
  }
}

# Delay the earlier tree at its root, one buffer at a time, until the lag is
# under half a buffer's delay. The routed register tree comes out 20 to 30 ps
# earlier than this estimate while the tile pins move by a few ps, so the tile
# tree gets no buffer that would leave the registers ahead of the tiles.
set chain_roots $register_roots
set chain_name clk_register_delay
set lag [register_lag]
if {$lag > 0} {
  set chain_roots [list [$tile_root findITerm A]]
  set chain_name clk_tile_delay
}
set chain {}
set step_delay 0.0
while {abs($lag) > max(5.0, $step_delay / 2) && [llength $chain] < 20} {
  if {$chain_name eq "clk_tile_delay" && $step_delay > 0 && $lag - $step_delay < -5.0} {
    break
  }
  set buffer [insert_buffer -buffer_cell $clock_delay_buffer \
    -load_pins [lmap iterm $chain_roots {iterm_pin $iterm}] \
    -buffer_name ${chain_name}_[llength $chain] -net_name ${chain_name}_net_[llength $chain]]
  lappend chain [get_full_name $buffer]
  detailed_placement
  estimate_parasitics -placement
  set next [register_lag]
  set step_delay [expr {abs($lag - $next)}]
  puts [format "clock: %s moves the lag from %.1f to %.1f ps" [lindex $chain end] $lag $next]
  set lag $next
}
# Delay each register clock gate whose registers come early against the
# others, one buffer at a time ahead of its clock pin, since the tree builder
# balances gated branches against free ones only coarsely. An early branch
# costs hold buffers at every register output that it launches.
proc gated_registers {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend sinks $iterm
    } elseif {[[$inst getMaster] getName] eq $::clock_buffer} {
      lappend sinks {*}[gated_registers [[$inst findITerm Y] getNet]]
    }
  }
  return $sinks
}

proc branch_lead {gate} {
  lassign [clock_sinks] tiles memories registers
  set sinks [gated_registers [[$gate findITerm GCLK] getNet]]
  set leads {}
  foreach scene {slow fast} {
    lappend leads [expr {[mean [arrivals $registers $scene]] - [mean [arrivals $sinks $scene]]}]
  }
  return [mean $leads]
}

set gate_delays {}
foreach inst [$block_db getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $memory_gates} {
    continue
  }
  set lead [branch_lead $inst]
  set step_delay 0.0
  set added 0
  while {$lead > max(5.0, $step_delay / 2) && $added < 6} {
    set name clk_gate_delay_[llength $gate_delays]
    set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [list [iterm_pin [$inst findITerm CLK]]] \
      -buffer_name $name -net_name ${name}_net]
    lappend gate_delays [get_full_name $buffer]
    incr added
    detailed_placement
    estimate_parasitics -placement
    set next [branch_lead $inst]
    set step_delay [expr {abs($lead - $next)}]
    puts [format "clock: %s moves the registers of %s from %.1f to %.1f ps ahead" $name [$inst getName] $lead $next]
    set lead $next
  }
  puts [format "clock: %d delay buffers ahead of %s, its registers %.1f ps ahead" $added [$inst getName] $lead]
}
if {[llength $gate_delays]} {
  set_dont_touch $gate_delays
}
set_dont_touch [concat $chain [lmap inst $tile_tree_insts {$inst getName}]]
set_dont_touch [lmap net $tile_tree_nets {$net getName}]
puts [format "clock: %d delay buffers ahead of the %s, lag %.1f ps" [llength $chain] \
  [expr {$chain_name eq "clk_tile_delay" ? "tile tree" : "register tree"}] $lag]
report_clock_skew
report_corner_timing 4_cts_tree
report_scan_input_hold 4_cts_tree

# Stitch the top's chain segments again along the clock nets: the flops that
# the level's rule (scan_leads) puts first between the scan inputs and tile 0,
# called west here, the others between tile 7 and the scan outputs. The flops of one clock net stay on one
# side, and the reset synchronizer leads its segment, first stage first.
set tile_names [lsort -dictionary [lmap inst [$block_db getInsts] {
  expr {[[$inst getMaster] getName] eq "spf_stripe" ? [$inst getName] : [continue]}
}]]
set first_tile [$block_db findInst [lindex $tile_names 0]]
set last_tile [$block_db findInst [lindex $tile_names end]]
set chains [llength [lsearch -all -glob [lmap term [$block_db getBTerms] {$term getName}] {scan_in*}]]
set west_heads {}
set west_tails {}
set east_heads {}
set east_tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend west_heads [scan_head_net "scan_in\[$chain\]"]
  lappend west_tails [$first_tile findITerm "scan_in\[$chain\]"]
  lappend east_heads [[$last_tile findITerm "scan_out\[$chain\]"] getNet]
  lappend east_tails [scan_tail_pin "scan_out\[$chain\]"]
}
set by_clock [dict create]
foreach inst [scan_flops] {
  dict lappend by_clock [[[$inst findITerm CLK] getNet] getName] $inst
}
set synchronizer [lmap name {u_reset_sync.stage1$_DFF_P_ u_reset_sync.stage2$_DFF_P_} {$block_db findInst $name}]

# Put the synchronizer's clock net on the west side wherever it is placed,
# since the synchronizer stands near the clock and reset pins, close to the
# die's middle, and must lead the west segment
set west_flops {}
set east_flops {}
dict for {clock insts} $by_clock {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set holds_synchronizer [expr {[lindex $synchronizer 0] in $insts || [lindex $synchronizer 1] in $insts}]
  if {$holds_synchronizer || [scan_leads [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]} {
    lappend west_flops {*}$insts
  } else {
    lappend east_flops {*}$insts
  }
}
foreach inst $synchronizer {
  if {$inst eq "NULL" || $inst ni $west_flops} {
    error "scan: the reset synchronizer is not among the west flops"
  }
}
set row_height [expr {int($scan_row_height * $dbu)}]
scan_restitch_segments $west_heads $west_tails $west_flops $row_height $synchronizer
scan_restitch_segments $east_heads $east_tails $east_flops $row_height
scan_remove_dangling
puts "scan: [llength $west_flops] flops west of the tiles, [llength $east_flops] east"
estimate_parasitics -placement
report_scan_input_hold 4_cts_restitched

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold

# Legalize and connect the new cells
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

register_lag
report_clock_skew
report_corner_timing 4_cts
report_stage_timing 4_cts
report_stage_cells 4_cts
report_scan_input_hold 4_cts
save_stage 4_cts
report_functional_timing 4_cts_func
