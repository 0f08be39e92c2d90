# Fabric top level finish

source flow/common/setup.tcl
source $flow_dir/setup.tcl
source flow/common/routing.tcl
load_clocked_stage 5_eco
finish_layout
