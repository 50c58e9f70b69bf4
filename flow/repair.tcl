# Timing repair

# Repair hold at both corners
# Setup is not repaired here. With about 7,000 failing endpoints after the tree, each setup
# move took 10 to 30 s with propagated clocks at both corners, so a pass over them would take
# days. Setup is sized at the floorplan with ideal clocks, and the remaining miss is the RTL's.
#
# The platform bars every *xp* cell, the HB delay cells among them. They are freed for this
# repair only, so that a scan hop gets its hold delay from one delay cell where it took a
# chain of buffers, and barred again for the repairs that follow.
set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_*}]
if {![llength $hold_cells]} { error "repair: no HB delay cells in the libraries" }
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $hold_cells
