# Timing repair

# Repair hold at both corners
# Setup is not repaired here. With about 7,000 failing endpoints after the tree, each setup
# move took 10 to 30 s with propagated clocks at both corners, so a pass over them would take
# days. Setup is sized at the floorplan with ideal clocks, and the remaining miss is the RTL's.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
