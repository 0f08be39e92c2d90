# Place and route hook

# laypnr's repair_timing pads hold ends that already meet the margin unless
# -hold_missed_only is given. OpenROAD's has no such option.
set ::hold_repair_options {-hold_missed_only}
