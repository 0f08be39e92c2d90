# Placement checks for CI

source flow/common/setup.tcl
read_db $build_dir/$::env(CHECK_STAGE).odb
set failures 0

proc fail {text} {
  puts "check FAIL: $text"
  incr ::failures
}

# Time the flow's own constraints alone and look for unconstrained endpoints
read_sdc $sdc_file
set_layer_parasitics
estimate_parasitics -placement
with_output_to_variable gaps {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks
}
if {[string trim $gaps] ne ""} {
  puts $gaps
  fail "constraints leave endpoints, ports or clocks untimed"
} else {
  puts "check pass: every endpoint and port is constrained"
}

# Registers without a clock fail, but for idle ones whose clock pin is tied
# to a constant, such as the spare flops, which are named
with_output_to_variable unclocked {
  check_setup -verbose -no_clock
}
set idle {}
set missing {}
foreach line [split $unclocked "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [sta::pin_sim_logic_value $pin] in {0 1}} {
    lappend idle $name
  } else {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] register clock pins have no clock, such as [lrange $missing 0 4]"
} else {
  puts "check pass: every register has a clock but [llength $idle] with a tied clock pin: $idle"
}

# Read every constraint file of the block in turn; a query that finds nothing fails
foreach sdc $::env(CHECK_SDCS) {
  with_output_to_variable messages {read_sdc $sdc}
  set empty 0
  foreach line [split $messages "\n"] {
    if {[string match "*not found*" $line] || [string match "*does nothing*" $line]} {
      puts $line
      incr empty
    }
  }
  if {$empty} {
    fail "$sdc: $empty constraints match nothing"
  } else {
    puts "check pass: every constraint in $sdc matches"
  }
}

# Cells legal, macros fixed on the grid inside the core
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
} else {
  puts "check pass: placement is legal"
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first ne $second && [[[$first getBBox] getBox] overlaps [[$second getBBox] getBox]] && [$first getName] < [$second getName]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "check: [llength $macros] macros looked at"

# Every supply pin of every cell on its net, and each supply net whole and fed by pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  fail "$open_supplies supply pins of cells are unconnected"
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    fail "supply $supply has no pins"
  } elseif {[catch {check_power_grid -net $supply} message]} {
    fail "supply $supply is not connected: $message"
  }
}
if {!$open_supplies} {
  puts "check pass: every supply pin is connected"
}

if {$failures} {
  puts "checks: $failures failed"
  exit 1
}
puts "checks: all passed"
