# Timing repair in two passes

set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)

# Size and swap over every endpoint
repair_timing -setup -setup_margin $setup_margin -sequence unbuffer,sizeup,swap,vt_swap -skip_last_gasp -verbose

# Buffer the worst endpoints
repair_timing -setup -setup_margin $setup_margin -repair_tns $::env(REPAIR_TNS_PERCENT) -verbose

# Repair hold at both corners
repair_timing -hold -hold_margin $hold_margin -verbose
