# Spare-cell wiring

# Nets whose pins a change moves, and spares that it takes
set ::eco_touched {}
set ::eco_spares_taken {}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# Create the net that a spare's output drives
proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
  lappend ::eco_touched $name
  puts "eco: new net $name"
}

# Move one pin onto a net. A pin of a spare may be moved either way; a pin of
# a design cell only if it is an input, since a design cell's output keeps
# its net and only gains or loses loads.
proc eco_connect {inst_name pin_name net_name} {
  set inst [eco_inst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin_name on $inst_name"
  }
  set spare [is_spare $inst]
  if {!$spare && [$iterm isOutputSignal]} {
    error "eco: $inst_name/$pin_name drives a design net and may not move"
  }
  set net [eco_find_net $net_name]
  set old [$iterm getNet]

  # Lift the spares' protection from sizing and buffering for the move only
  set held {}
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      error "eco: $inst_name/$pin_name is on $net_name already"
    }
    lappend ::eco_touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  lappend ::eco_touched $net_name
  if {$spare && [lsearch -exact $::eco_spares_taken $inst_name] < 0} {
    lappend ::eco_spares_taken $inst_name
  }
  puts [format "eco: %s/%s from %s to %s" $inst_name $pin_name \
    [expr {$old eq "NULL" ? "nothing" : [$old getName]}] $net_name]
}

# Put a spare's input back on its group's tie net
proc eco_tie {inst_name pin_name} {
  if {![regexp "^(${::spare_prefix}g\[0-9\]+)_" $inst_name -> group]} {
    error "eco: $inst_name is no spare"
  }
  eco_connect $inst_name $pin_name ${group}_tie_lo
}

# Check every touched net: one driver, and a load unless it is a tie net
proc eco_check {} {
  set failures 0
  foreach name [lsort -unique $::eco_touched] {
    set net [eco_find_net $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } else {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers != 1 || ($loads == 0 && ![string match *_tie_lo $name])} {
      puts "eco: FAIL net $name has $drivers drivers and $loads loads"
      incr failures
    }
  }
  foreach name $::eco_spares_taken {
    set inst [eco_inst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        puts "eco: FAIL spare $name is wired but drives nothing"
        incr failures
      }
    }
  }
  if {$failures} {
    error "eco: $failures wiring faults"
  }
  puts "eco: [llength [lsort -unique $::eco_touched]] nets touched, spares taken: [lsort $::eco_spares_taken]"
}
