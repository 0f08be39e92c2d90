# Failing endpoints of one sign-off session

set session [file normalize $::env(GRADE_SESSION)]
set out [file normalize $::env(GRADE_OUT)]
set worst_count [expr {[info exists ::env(GRADE_WORST)] ? $::env(GRADE_WORST) : 0}]
file mkdir $out
puts "grade: timing $session"

# Take the Liberty list, layout and parasitics the sign-off session used
set script [file join $session sta.tcl]
if {![file exists $script]} { error "no sign-off session script $script" }
set handle [open $script]
set text [read $handle]
close $handle
foreach {name pattern} {libs {^set ::so::libs \[list (.*)\]$} odb {^set ::so::odb "(.*)"$} spef {^set ::so::spef "(.*)"$}} {
    if {![regexp -line $pattern $text -> $name]} { error "$script does not name its $name" }
}
set libs [lmap path $libs { string trim $path \" }]
set sdc [file join $session effective.sdc]
foreach file [concat $libs [list $odb $spef $sdc]] {
    if {![file exists $file]} { error "missing input $file" }
}

# Read the design as the sign-off session does
suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $odb

# The session wrote its constraints back in ns and fF, without a set_units line
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $sdc
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics after the constraints, so that the port loads reach the reduced nets
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
report_parasitic_annotation

# List every endpoint with its slack, the failing ones counted
set listing [open [file join $out endpoints.txt] w]
puts $listing "session $session"
foreach {side check} {max setup min hold} {
    set count 0
    set failing 0
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        set start [get_full_name [get_property $end startpoint]]
        set pin [get_full_name [get_property $end endpoint]]
        puts $listing [format "end %s %.6f %s %s" $check $slack $pin $start]
        incr count
        if {$slack < 0} { incr failing }
    }
    puts $listing [format "worst %s %.6f %d %d" $check [expr {[sta::worst_slack_cmd $side] * 1e9}] $count $failing]
    puts "grade: $failing of $count $check endpoints with negative slack"
}
puts $listing "done"
close $listing

# Keep the worst setup paths in full, with input pins for the wire delays
if {$worst_count > 0} {
    report_checks -path_delay max -group_path_count $worst_count -endpoint_path_count 1 -format full \
        -fields {input_pin} -digits 4 > [file join $out worst_setup.rpt]
    report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
        -group_path_count $worst_count -endpoint_path_count 1 -format full -fields {input_pin} -digits 4 \
        > [file join $out worst_internal.rpt]
    puts "grade: wrote the $worst_count worst setup paths, and the worst between registers"
}
