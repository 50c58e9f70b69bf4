# Sign-off configuration of revision 1.1, the wraparound enable
include = ["signoff/torus_ingress.limits.toml", "signoff/power_sources.toml"]
design = "design_wrap.json"
related_clocks = [["clk_core", "clk_axi"]]

# Time-outs, as for the base revision
patience = 6

# Flow variant whose results are judged
[vars]
variant = "wrap"

# The netlist of record is the synthesis of the patched RTL (make wrap-synth).
[files]
synth = "build/flow/torus_ingress/wrap_synth/results/1_2_yosys.v"
odb = "build/flow/torus_ingress/$variant/results/6_final.odb"
gds = "build/flow/torus_ingress/$variant/results/6_final.gds"

# Frozen against the routed 1.0625 GHz revision
# The logic changes by design, so it is left to equiv. The six new registers are new sinks
# of existing leaf clock nets, which the clock tree comparison counts.
[frozen]
start = "build/flow/torus_ingress/eco/results/6_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_csr.cfg_wrap*", "u_buffer.route_wrap*", "g_slice*.u_slice.g_raw.land_wrap*", "g_slice*.u_slice.g_raw.decode_wrap*"]
reason = "the WRAP register, its copy beside the decoders and slice 0's two copies beside its raw decoder are new in revision 1.1, clocked from existing leaf nets of clk_core, and no clock tree cell changes"

# Core clock at 1.0625 GHz
[[goal]]
figure = "period_ns"
max = 0.941176

# Power on the workload at the ECO period
[power]
workload = "test=workload +period_ns=0.941176"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Modes
# The function constraints take the core period from CORE_PERIOD_PS, and clk_axi and every
# port budget follow it. Scan shift stays at 10 ns.
[[mode]]
name = "func"
sdc = ["constraints/torus_ingress_func.sdc"]
vars = { CORE_PERIOD_PS = "941.176" }

[[mode]]
name = "shift"
sdc = ["constraints/torus_ingress_shift.sdc"]

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after placement"

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot", "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "AXI4-Lite protection is ignored and registers are word aligned, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no writable register field lies above bit 11, reserved bits ignore writes, and a counter write clears whatever its data, as the interface specification's register table states"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), which differ in bit 1 alone"

[[allow]]
what = "constant_output"
names = ["xbar_req_vc[1]", "xbar_req_vc[2]", "xbar_req_vc[4]", "xbar_req_vc[5]", "xbar_req_vc[8]", "xbar_req_vc[11]", "xbar_req_vc[13]", "xbar_req_vc[16]"]
reason = "a request keeps its input VC's message class, as the interface specification's Header and routing section states, so bits [3*i+2:3*i+1] of xbar_req_vc are input VC i's class; these are the bits where it is 0"
