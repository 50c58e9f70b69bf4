# torus_ingress function mode

# Period
# The ECO revision sets CORE_PERIOD_PS to 941.176.
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 969.697
}
set axi_period [expr {2.0 * $core_period}]

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_axi
# Same root as clk_core with rising edges aligned, so the two are timed together.
create_clock -name clk_axi -period $axi_period [get_ports clk_axi]
set_clock_uncertainty -setup 30 [get_clocks clk_axi]
set_clock_uncertainty -hold 8 [get_clocks clk_axi]

# Scan enable
# Hold scan_en low in function mode. The flow constraints leave it free, so that the scan
# paths get their hold repair from the same file.
if {![info exists ::flow_scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derate
# The macro has a typical view only, so its delays carry 10% each way. At the fast and slow
# corners its clock-to-output is also scaled by the kit's delay ratio to TT, 0.71 at FF and
# 1.48 at SS (means of the RVT flop clock-to-Q tables at equal index points, make
# eco-liberty-ratio). The typical delay less 10% is still slower than the macro at FF and
# would leave hold optimistic on the staging flops that it feeds, and the typical delay plus
# 10% is faster than the macro at SS and would leave setup optimistic on every path that it
# launches. The corner is read from the names of the loaded libraries. With several corners
# loaded, as in the flow, a derate cannot follow the corner, so the fast early and the slow
# late derate apply to all of them.
set sram_corners {}
foreach library [get_libs *] {
  if {[regexp {^asap7sc7p5t_\w+_(SS|TT|FF)_(nldm|ccs)_} [get_name $library] -> corner] && $corner ni $sram_corners} {
    lappend sram_corners $corner
  }
}
if {![llength $sram_corners]} {
  error "SRAM derate: no ASAP7 standard-cell library is loaded, so the corner is unknown"
}
if {[info exists ::env(SIGNOFF_ROLE)]
    && $sram_corners ne [dict get {slow SS typical TT fast FF} $::env(SIGNOFF_ROLE)]} {
  error "SRAM derate: corner role $::env(SIGNOFF_ROLE), but libraries of $sram_corners are loaded"
}
set sram_early 0.90
set sram_late 1.10
if {"FF" in $sram_corners} {
  set sram_early [expr {0.90 * 0.71}]
}
if {"SS" in $sram_corners} {
  set sram_late [expr {1.10 * 1.48}]
}
if {[llength $sram_corners] > 1} {
  puts "SRAM derate: libraries of $sram_corners loaded, early $sram_early and late $sram_late at all of them"
}
set_timing_derate -early $sram_early -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late $sram_late -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Reference arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set axi_clock [at_mean_arrival clk_axi]

# Link layer, south edge
set link_inputs [get_ports {link_flit_*}]
set_input_delay {*}$core_clock -max [expr {0.45 * $core_period}] $link_inputs
set_input_delay {*}$core_clock -min 0 $link_inputs
set link_outputs [get_ports {link_credit_* link_ready}]
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $link_outputs
set_output_delay {*}$core_clock -min 0 $link_outputs

# Crossbar, north edge
set xbar_outputs [get_ports {xbar_*}]
set_output_delay {*}$core_clock -max [expr {0.50 * $core_period}] $xbar_outputs
set_output_delay {*}$core_clock -min 0 $xbar_outputs

# Output broadcasts, north edge
set bcast_inputs [get_ports {bcast_*}]
set_input_delay {*}$core_clock -max [expr {0.55 * $core_period}] $bcast_inputs
set_input_delay {*}$core_clock -min 0 $bcast_inputs

# AXI4-Lite, east end
set axi_inputs [get_ports -filter "direction == input" {axi_*}]
set_input_delay {*}$axi_clock -max [expr {0.50 * $axi_period}] $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set axi_outputs [get_ports -filter "direction == output" {axi_*}]
set_output_delay {*}$axi_clock -max [expr {0.50 * $axi_period}] $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Resets, east end
set_input_delay {*}$core_clock -max [expr {0.50 * $core_period}] [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_core_n]
set_input_delay {*}$axi_clock -max [expr {0.50 * $axi_period}] [get_ports rst_axi_n]
set_input_delay {*}$axi_clock -min 0 [get_ports rst_axi_n]

# Scan, east end
# Chain 15 is the clk_axi chain, chains 0 to 14 run on clk_core.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_clock -max [expr {0.50 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_input_delay {*}$axi_clock -max [expr {0.50 * $axi_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_clock -max [expr {0.50 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_output_delay {*}$axi_clock -max [expr {0.50 * $axi_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$axi_clock -min 0 [get_ports {scan_out[15]}]
