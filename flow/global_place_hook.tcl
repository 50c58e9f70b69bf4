# After global placement
source $::env(FLOW_PROJECT_ROOT)/flow/global_connect.tcl

# Stitch the scan chains by location
source $::env(FLOW_PROJECT_ROOT)/flow/scan_stitch.tcl
