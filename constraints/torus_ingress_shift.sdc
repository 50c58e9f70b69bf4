# torus_ingress scan shift mode

# Shift clocks
# Both clocks shift at 100 MHz from the same root, rising edges aligned.
set shift_period 10000.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_axi -period $shift_period [get_ports clk_axi]
set_clock_uncertainty -setup 30 [get_clocks clk_axi]
set_clock_uncertainty -hold 8 [get_clocks clk_axi]

# Scan enable
# Hold scan_en high: shift mode times the chains only while every scan flop selects SI.
set_case_analysis 1 [get_ports scan_en]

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

# Ports on clk_core
# Every port keeps half the shift period. Chain 15 and the AXI4-Lite port run on clk_axi.
set core_inputs [get_ports {link_flit_* bcast_* rst_core_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_clock -max [expr {0.50 * $shift_period}] $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set core_outputs [get_ports {link_credit_* link_ready xbar_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_clock -max [expr {0.50 * $shift_period}] $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Ports on clk_axi
set axi_inputs [get_ports -filter "direction == input" {axi_* rst_axi_n scan_in[15]}]
set_input_delay {*}$axi_clock -max [expr {0.50 * $shift_period}] $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set axi_outputs [get_ports -filter "direction == output" {axi_* scan_out[15]}]
set_output_delay {*}$axi_clock -max [expr {0.50 * $shift_period}] $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs
