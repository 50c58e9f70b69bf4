# torus_ingress flow constraints

# Function mode with scan_en free
# The flow repairs the shift paths from these constraints too, so scan_en is not held at 0.
set ::flow_scan_en_free 1
source $::env(FLOW_PROJECT_ROOT)/constraints/torus_ingress_func.sdc

# Scan enable paths
# scan_en changes only in shift mode, whose 10 ns clock the shift constraints time. Here its
# paths get ten core periods for setup. Their hold checks stay as the clocks give them.
set_max_delay [expr {10.0 * $core_period}] -from [get_ports scan_en]
