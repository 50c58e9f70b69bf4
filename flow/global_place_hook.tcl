# After global placement

# Stitch the scan chains by location
source $::env(FLOW_PROJECT_ROOT)/flow/scan_stitch.tcl

# Join the supply pins of the cells added since the power grid, the scan port buffers too
source $::env(FLOW_PROJECT_ROOT)/flow/global_connect.tcl
