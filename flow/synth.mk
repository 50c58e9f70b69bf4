# Synthesis settings

export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = STAGE_DEPTH 3

# Library corner and flavours
# LVT comes first, so flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# Adders map as plain logic, and the only ABC pass is the flow's own, which maps for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Map for the ECO period
# The base revision has to leave the ECO its last points, so ABC already aims at 941 ps.
export ABC_CLOCK_PERIOD_IN_PS = 941.176
