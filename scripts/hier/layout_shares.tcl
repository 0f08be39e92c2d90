# Threshold share, utilization and keep-out of a layout

set block_name $::env(HIER_BLOCK)
set def_file $::env(HIER_DEF)

if {![file exists $def_file]} {
  puts "layout_shares FAIL: no layout $def_file"
  exit 1
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(HIER_MACRO_LEFS)] {
  read_lef $lef
}
read_def $def_file
puts "layout_shares: read $def_file ([clock format [file mtime $def_file] -format {%Y-%m-%d %H:%M:%S}])"
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Count the cells that carry logic. Fill, decap, taps and end caps are
# physical only, and counting them would dilute the threshold share.
set cells 0
set slvt 0
set physical 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    incr physical
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "layout_shares FAIL: no logic cells in $def_file"
  exit 1
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts "layout_shares: $block_name cells $cells"
puts "layout_shares: $block_name slvt_cells $slvt"
puts "layout_shares: $block_name physical_cells $physical"
puts [format "layout_shares: %s slvt_share %.4f" $block_name [expr {double($slvt) / $cells}]]
puts [format "layout_shares: %s cell_area_um2 %.1f" $block_name $cell_area]
puts [format "layout_shares: %s macro_area_um2 %.1f" $block_name $macro_area]
puts [format "layout_shares: %s core_area_um2 %.1f" $block_name $core_area]
puts [format "layout_shares: %s utilization %.4f" $block_name [expr {($cell_area + $macro_area) / $core_area}]]

# West pins, which the twin check must have looked at one by one
set west 0
foreach bterm [$block getBTerms] {
  if {[regexp {^(w_|scan_in)} [$bterm getName]]} {
    incr west
  }
}
puts "layout_shares: $block_name west_pins $west"

# Keep-out on the south edge, its west side 10 um east of the middle
if {$block_name eq "spf_fabric"} {
  set die [$block getDieArea]
  set x0 [expr {([$die xMin] + [$die xMax]) / 2 + round(10.0 * $dbu)}]
  set x1 [expr {$x0 + round(25.0 * $dbu)}]
  set y0 [$die yMin]
  set y1 [expr {$y0 + round(25.0 * $dbu)}]
  puts [format "layout_shares: keep-out x %.3f to %.3f um, y %.3f to %.3f um" \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]

  set inside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      puts "layout_shares: keep-out holds instance [$inst getName]"
      incr inside
    }
  }
  puts "layout_shares: keep-out_cells $inside"

  # Look at every signal wire segment and via on M1 to M4
  set wires 0
  set routed 0
  set walker [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    set hit ""
    $walker begin $wire
    while {$hit eq "" && [$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [$via getBottomLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 4} {
          continue
        }
        if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
          set hit [$layer getName]
          break
        }
      }
    }
    if {$hit ne ""} {
      puts "layout_shares: keep-out holds a wire of [$net getName] on $hit"
      incr wires
    }
  }
  puts "layout_shares: routed_nets $routed"
  puts "layout_shares: keep-out_wires $wires"
}
puts "layout_shares: done"
