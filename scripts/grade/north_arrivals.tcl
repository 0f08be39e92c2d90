# North pin arrivals against the tile clock

proc require {name} {
    if {![file exists $name]} {
        puts "north: missing input $name"
        exit 1
    }
    return $name
}

set out_file $::env(GRADE_OUT)
set tiles {u_stripe0 u_stripe1 u_stripe2 u_stripe3 u_stripe4 u_stripe5 u_stripe6 u_stripe7}

# Read the cells, both netlists and the parasitics of each level
foreach lib $::env(GRADE_LIBS) { read_liberty [require $lib] }
read_verilog [require $::env(GRADE_TOP_NETLIST)]
read_verilog [require $::env(GRADE_TILE_NETLIST)]
if {![link_design spf_fabric]} {
    puts "north: spf_fabric does not link"
    exit 1
}
read_spef [require $::env(GRADE_TOP_SPEF)]
foreach tile $tiles { read_spef -path $tile [require $::env(GRADE_TILE_SPEF)] }
puts "north: read the flat design"

# Take the flat session's constraints as written
read_sdc [require $::env(GRADE_SDC)]
set_propagated_clock [all_clocks]
puts "north: read $::env(GRADE_SDC)"

set_cmd_units -time ps
set output [open $out_file w]
puts $output "# pin launch driver load tile_mean used start, in ps"

# Mean clock arrival over each tile's registers, midway between early and late as the budgets count it
set sums {}
set counts {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![regexp {^(u_stripe\d)/} $name -> tile]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} continue
    set arrival [expr {($late + $early) / 2.0}]
    dict incr counts $tile
    dict set sums $tile [expr {([dict exists $sums $tile] ? [dict get $sums $tile] : 0.0) + $arrival}]
}
foreach tile $tiles {
    if {![dict exists $counts $tile]} {
        puts "north: no clocked register in $tile"
        exit 1
    }
    set mean($tile) [expr {[dict get $sums $tile] / [dict get $counts $tile]}]
    puts $output [format "mean %s %.1f %d" $tile $mean($tile) [dict get $counts $tile]]
}

# Latest arrival on each side of each north pin: the top's driver and the tile's first load
foreach tile $tiles {
    foreach pin [get_pins "$tile/rst_n $tile/ctl_enable $tile/ctl_context* $tile/scan_en"] {
        set name [get_full_name $pin]
        set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1]
        if {[llength $paths] == 0} {
            puts $output [format "pin %s untimed" $name]
            continue
        }
        set points [get_property [lindex $paths 0] points]
        set launch [get_property [lindex $points 0] arrival]
        set start [get_full_name [get_property [lindex $points 0] pin]]
        set driver ""
        set load ""
        foreach point $points {
            set point_pin [get_full_name [get_property $point pin]]
            if {[string match $tile/* $point_pin]} {
                set load [get_property $point arrival]
                break
            }
            set driver [get_property $point arrival]
        }
        if {$driver eq "" || $load eq ""} {
            puts "north: the path through $name does not cross the pin"
            exit 1
        }
        puts $output [format "pin %s %.1f %.1f %.1f %.1f %.1f %s" $name $launch $driver $load $mean($tile) \
            [expr {$load - $mean($tile)}] $start]
    }
}
puts $output "done"
close $output
puts "north: wrote $out_file"
