# Timing repair

# Repair hold at both corners
# Setup is repaired once, after the tree (flow/cts_post.tcl).
#
# The platform bars every *xp* cell, the HB delay cells among them. They are freed for this
# repair only, so that a scan hop gets its hold delay from one delay cell where it took a
# chain of buffers, and barred again for the repairs that follow.
set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_*}]
if {![llength $hold_cells]} { error "repair: no HB delay cells in the libraries" }
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $hold_cells
