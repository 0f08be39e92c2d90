# Fabric top level, place and route

create_clock -name clk -period 813 [get_ports clk]

# Leave scan_en free here, so that repair sees the shift paths for hold and the
# functional paths for setup in one pass. The sign-off modes hold it by case analysis.
source constraints/spf_fabric_interface.sdc
