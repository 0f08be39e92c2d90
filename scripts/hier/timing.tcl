# Top timing, flat or on the tile's views

set view $::env(HIER_VIEW)
set mode $::env(HIER_MODE)
set corner $::env(HIER_CORNER)
set out_dir $::env(HIER_OUT)
set reference_file $::env(HIER_REFERENCE)
set tiles {u_stripe0 u_stripe1 u_stripe2 u_stripe3 u_stripe4 u_stripe5 u_stripe6 u_stripe7}
set started [clock seconds]
file mkdir $out_dir

proc progress {text} {
  puts [format "timing %s %s %s (%3d s): %s" $::view $::mode $::corner [expr {[clock seconds] - $::started}] $text]
}

set inputs {}
proc require_file {name {role ""}} {
  if {![file exists $name]} {
    puts "timing FAIL: no file $name"
    exit 1
  }
  if {$role ne ""} {
    lappend ::inputs $role $name [clock format [file mtime $name] -format {%Y-%m-%d %H:%M:%S}]
  }
}

# Read the cells of this corner, and the tile's timing model when it stands in
set libs $::env(HIER_LIBS)
if {$view eq "views"} {
  lappend libs $::env(HIER_TILE_LIB)
}
foreach lib $libs {
  require_file $lib
  read_liberty $lib
}
if {$view eq "views"} {
  require_file $::env(HIER_TILE_LIB) tile_lib
}
progress "read [llength $libs] libraries"

# Read and link the netlists
set netlists [list top_netlist $::env(HIER_TOP_NETLIST)]
if {$view eq "flat"} {
  lappend netlists tile_netlist $::env(HIER_TILE_NETLIST)
}
foreach {role netlist} $netlists {
  require_file $netlist $role
  read_verilog $netlist
  progress "read $netlist ([clock format [file mtime $netlist] -format %H:%M:%S])"
}
if {![link_design spf_fabric]} {
  puts "timing FAIL: spf_fabric does not link"
  exit 1
}
if {$view eq "flat" && [llength [get_cells -quiet u_stripe0/*]] == 0} {
  puts "timing FAIL: u_stripe0 has no cells, so the tile netlist did not link in"
  exit 1
}

# Read the parasitics of each level, the tile's once for every instance
require_file $::env(HIER_TOP_SPEF) top_spef
read_spef $::env(HIER_TOP_SPEF)
progress "read $::env(HIER_TOP_SPEF)"
if {$view eq "flat"} {
  require_file $::env(HIER_TILE_SPEF) tile_spef
  foreach tile $tiles {
    read_spef -path $tile $::env(HIER_TILE_SPEF)
  }
  progress "read $::env(HIER_TILE_SPEF) for [llength $tiles] tiles"
}

# Stop on a driver without parasitics that drives a load, and on a net whose
# extraction misses some of its loads. Unloaded outputs, such as a half
# adder's unused carry, have no net to annotate.
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set input [open $out_dir/annotation.rpt]
set missing 0
set section ""
foreach line [split [read $input] "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    set section [expr {$partial eq "" ? "whole" : "partial"}]
    if {$section eq "partial" && $count > 0} {
      puts "timing FAIL: $count drivers have loads that their extraction does not reach"
      incr missing
    }
    continue
  }
  if {$section ne "whole" || ![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "timing FAIL: unannotated driver $name is not a pin"
    incr missing
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "timing FAIL: $name drives loads without parasitics"
    incr missing
  }
}
close $input
if {$missing} {
  exit 1
}

# Read the constraints. The functional views session places the port budgets
# as sign-off does and records the register it takes as the mean arrival.
# Every other session takes that same register, because the mean over the
# tiles' registers would move every port budget and the sessions would no
# longer compare.
set ::clock_tree_built 1
if {$view eq "views" && $mode eq "func"} {
  read_sdc $::env(HIER_SDC)
  set chosen [array names ::clock_arrival::chosen clk,*]
  if {[llength $chosen] != 1} {
    puts "timing FAIL: the constraints did not choose one register for the mean arrival ($chosen)"
    exit 1
  }
  set reference [string range [lindex $chosen 0] 4 end]
  set output [open $reference_file w]
  puts $output $reference
  close $output
  progress "mean arrival at $reference"
} else {
  require_file $reference_file
  set input [open $reference_file]
  set reference [string trim [read $input]]
  close $input
  if {[llength [get_pins -quiet $reference]] != 1} {
    puts "timing FAIL: reference register $reference is not in the $view design"
    exit 1
  }

  # Copy the constraints with their sourced files inline and the reference fixed.
  # The shift constraints' hold of scan_en at the port is left out here and
  # placed pin by pin once they are read.
  set ::scan_enable_held 0
  proc copy_constraints {source_file output reference} {
    set input [open $source_file]
    set text [string map [list "\\\n" " "] [read $input]]
    close $input
    foreach line [split $text "\n"] {
      if {[regexp {^\s*source\s+(constraints/\S+)} $line -> included]} {
        copy_constraints $included $output $reference
        continue
      }
      if {$::mode eq "shift" && [regexp {^\s*set_case_analysis\s+1\s+\[get_ports scan_en\]} $line]} {
        puts $output "# $line"
        set ::scan_enable_held 1
        continue
      }
      set line [string map [list {[at_mean_arrival clk]} "\[list -clock clk -reference_pin \[get_pins {$reference}\]\]"] $line]
      puts $output $line
    }
  }
  set session_sdc $out_dir/session.sdc
  set output [open $session_sdc w]
  copy_constraints $::env(HIER_SDC) $output $reference
  close $output
  if {[catch {exec grep -c -- "-reference_pin" $session_sdc} count] || $count < 1} {
    puts "timing FAIL: no port budget in $session_sdc takes the reference register"
    exit 1
  }
  read_sdc $session_sdc
  progress "mean arrival fixed at $reference"

  # Hold scan_en at 1 on every pin it reaches but the clock gates. Held at a
  # gate's SE, it makes this timer disable the gate's only rising CLK to GCLK
  # arc, which leaves every gated register and memory without a clock. The
  # gates' SE and ENA checks are disabled instead, as SE at 1 disables them
  # (the library conditions the ENA checks on SE low). A pin that scan_en at 1
  # leaves unknown stays free, and the check for paths from scan_en stops on it.
  if {$::scan_enable_held} {
    set reached [get_fanout -from [get_ports scan_en] -flat -endpoints_only -trace_arcs timing]
    set_case_analysis 1 [get_ports scan_en]
    set held {0 {} 1 {}}
    set gates {}
    foreach pin $reached {
      set cell [get_cells -of_objects $pin]
      if {[string match ICG* [get_property $cell ref_name]]} {
        lappend gates $cell
        continue
      }
      set value [sta::pin_sim_logic_value $pin]
      if {$value in {0 1}} {
        dict lappend held $value $pin
      }
    }
    unset_case_analysis [get_ports scan_en]
    set held_count 0
    dict for {value pins} $held {
      if {[llength $pins]} {
        set_case_analysis $value $pins
        incr held_count [llength $pins]
      }
    }
    set gates [lsort -unique $gates]
    if {[llength $gates]} {
      set_disable_timing -from CLK -to SE $gates
      set_disable_timing -from CLK -to ENA $gates
    }
    progress "scan_en held on $held_count pins, [llength $gates] clock gates left free"
  }
}
set_propagated_clock [all_clocks]

# Worst slack over the whole design
set setup [worst_slack -max]
set hold [worst_slack -min]
progress [format "worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
report_checks -path_delay max -format json > $out_dir/worst_max.json
report_checks -path_delay min -format json > $out_dir/worst_min.json

# Stop on a timed path from scan_en, which both modes hold constant
set paths [find_timing_paths -from [get_ports scan_en] -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
if {[llength $paths]} {
  puts "timing FAIL: scan_en has a timed path, to [get_full_name [get_property [lindex $paths 0] endpoint]]"
  exit 1
}

# Stop on a register without a clock. Registers with a tied clock pin have
# none by design.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}
proc constant {pin} {
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}
set registers 0
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[constant $pin]} {
    continue
  }
  incr registers
  if {![finite [get_property $pin arrival_max_rise]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  puts "timing FAIL: [llength $unclocked] of $registers registers have no clock, such as [lrange $unclocked 0 2]"
  exit 1
}

# Count the register inputs and output ports that are not constant, and those
# with a setup or hold check
set endpoints 0
set timed_setup 0
set timed_hold 0
set output [open $out_dir/untimed_endpoints.txt w]
set register_inputs {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {![constant $pin]} {
    lappend register_inputs $pin
  }
}
foreach pin [concat $register_inputs [all_outputs]] {
  incr endpoints
  foreach {property count check} {slack_max timed_setup setup slack_min timed_hold hold} {
    if {[finite [get_property $pin $property]]} {
      incr $count
    } else {
      puts $output "$check [get_full_name $pin]"
    }
  }
}
close $output
progress "$registers registers clocked, $endpoints endpoints, $timed_setup timed for setup, $timed_hold for hold"

# Tile ports, all but the clock
set tile_ports {}
foreach tile $tiles {
  foreach pin [get_pins -quiet $tile/*] {
    if {[get_full_name $pin] ne "$tile/clk"} {
      lappend tile_ports $pin
    }
  }
}
if {[llength $tile_ports] == 0} {
  puts "timing FAIL: no tile ports found"
  exit 1
}

# Endpoints outside every tile: the top's own cells and its output ports
set outside [all_outputs]
foreach cell [get_cells *] {
  if {[get_full_name $cell] ni $tiles} {
    lappend outside $cell
  }
}

# Paths that the views can time: those that end outside every tile, and
# those that cross a tile port. Their worst is the smaller of the two.
foreach delay {max min} {
  report_checks -path_delay $delay -to $outside -format json > $out_dir/outside_$delay.json
  report_checks -path_delay $delay -through $tile_ports -format json > $out_dir/ports_$delay.json
}
progress "paths to [llength $outside] cells and ports outside the tiles, and through [llength $tile_ports] tile ports"

# Probe the path set from the first tile's registers, into the next tile and
# back into its own
if {$view eq "flat"} {
  proc tile_register_pins {tile kind} {
    set found {}
    foreach pin [all_registers -edge_triggered $kind] {
      if {[string match $tile/* [get_full_name $pin]]} {
        lappend found $pin
      }
    }
    return $found
  }
  set first_clock_pins [tile_register_pins u_stripe0 -clock_pins]
  foreach {probe receiver} {next_tile u_stripe1 same_tile u_stripe0} {
    set receiver_pins [tile_register_pins $receiver -data_pins]
    foreach delay {max min} {
      report_checks -path_delay $delay -from $first_clock_pins -to $receiver_pins -format json \
        > $out_dir/${probe}_$delay.json
    }
  }
  progress "probed u_stripe0 to u_stripe1 and u_stripe0 to itself"
}

# Boundaries in the order of the chain: into each tile's west pins, and out
# of the last tile's east pins. They are found by pin name, not by place, so a
# mirrored tile and a boundary with repeaters at the top are found alike.
# Shift times the scan links between the tiles.
if {$view eq "flat"} {
  if {$mode eq "shift"} {
    set west_pattern scan_in*
    set east_pattern scan_out*
  } else {
    set west_pattern w_*
    set east_pattern e_*
  }
  set boundaries {}
  foreach tile $tiles {
    lappend boundaries $tile west [get_pins $tile/$west_pattern]
  }
  lappend boundaries [lindex $tiles end] east [get_pins [lindex $tiles end]/$east_pattern]

  # List the boundaries for the checks
  set output [open $out_dir/boundaries.txt w]
  set index 0
  foreach {tile side pins} $boundaries {
    puts $output "boundary $index $tile $side [llength $pins]"
    incr index
  }
  close $output

  set index 0
  foreach {tile side pins} $boundaries {
    set output [open $out_dir/boundary${index}_pins.txt w]
    foreach pin $pins {
      puts $output [get_full_name $pin]
    }
    close $output
    foreach delay {max min} {
      report_checks -path_delay $delay -through $pins -group_path_count 5000 -endpoint_path_count 1 \
        -format json > $out_dir/boundary${index}_$delay.json
    }

    # Report more paths per endpoint for the pin coverage, since an endpoint
    # that two boundary pins reach shows only the worse of them above
    report_checks -path_delay min -through $pins -group_path_count 5000 -endpoint_path_count 8 \
      -unique_paths_to_endpoint -format json > $out_dir/boundary${index}_min_cover.json
    progress "boundary $index through [llength $pins] pins"
    incr index
  }

  # Clock arrivals at every clocked register, memory and tile entry, early
  # and late. Registers with a tied clock pin, the spare flops, are listed
  # apart, since they have no arrival.
  set output [open $out_dir/clock_pins.txt w]
  set tied [open $out_dir/tied_clock_pins.txt w]
  set count 0
  set tied_count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[constant $pin]} {
      puts $tied "[get_full_name $pin] $cell"
      incr tied_count
      continue
    }
    puts $output "register [get_full_name $pin] $cell [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
    incr count
  }
  close $tied
  foreach memory [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $memory -filter "is_clock == 1"] {
      puts $output "memory [get_full_name $pin] [get_property $memory ref_name] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
    }
  }
  foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_nets $tile/clk] -filter "direction == input"] {
      if {![get_property $pin is_hierarchical] && [string match $tile/* [get_full_name $pin]]} {
        puts $output "tile_entry [get_full_name $pin] $tile [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
      }
    }
  }
  close $output
  progress "clock arrivals at $count registers, $tied_count registers with a tied clock pin listed apart"
}

# Summary for the checks
set output [open $out_dir/summary.txt w]
puts $output "view $view"
puts $output "mode $mode"
puts $output "corner $corner"
puts $output "reference $reference"
foreach {role name time} $inputs {
  puts $output "input $role $name $time"
}
puts $output [format "setup_wns_ps %.3f" $setup]
puts $output [format "hold_wns_ps %.3f" $hold]
puts $output "tile_ports [llength $tile_ports]"
puts $output "outside_cells_and_ports [llength $outside]"
puts $output "registers $registers"
puts $output "endpoints $endpoints"
puts $output "timed_setup $timed_setup"
puts $output "timed_hold $timed_hold"
close $output
progress "done"
