# Fabric top level, functional mode

create_clock -name clk -period 813 [get_ports clk]

# Hold scan_en low, as in mission mode and at-speed capture
set_case_analysis 0 [get_ports scan_en]

source constraints/spf_fabric_interface.sdc
