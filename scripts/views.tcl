# Timing model of one corner

foreach name {VIEW_DB VIEW_SPEF VIEW_SDC VIEW_LIBS VIEW_MODEL VIEW_CORNER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "VIEWS FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(VIEW_CORNER)

# Read this corner only
# With several corners loaded, the fast view got the slow clock-to-output, which hides hold
# misses at the chip level.
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Ideal input edges
# The constraints come without set_driving_cell (scripts/views.sh), so the arcs are the
# block's own, and the chip level adds its drivers.
set_input_transition 0 [all_inputs]

# Check that every register is clocked
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} { incr unclocked }
}
puts "views: $corner, clk_core period [format %.3f [get_property [get_clocks clk_core] period]] ps"
puts "views: $corner, [llength [all_registers -clock_pins]] register clock pins, $unclocked without a clock"
if {$unclocked > 0} {
  puts "VIEWS FAIL: $unclocked register clock pins have no clock at $corner"
  exit 1
}

# Count port paths through the SRAMs
# The SRAM has a typical view only, so any such path would make its model arcs estimates.
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *]]
set sram_inputs [llength [find_timing_paths -from [all_inputs -no_clocks] -through $sram_pins -group_path_count 1]]
set sram_outputs [llength [find_timing_paths -through $sram_pins -to [all_outputs] -group_path_count 1]]
puts "views: $corner, [llength $sram_pins] SRAM pins, port paths through them: $sram_inputs from inputs, $sram_outputs to outputs"

# Record the slack of the block
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing model
write_timing_model -library_name torus_ingress_$corner -cell_name torus_ingress $::env(VIEW_MODEL)
puts "views: wrote the $corner timing model"
