# Hand-off views of one corner

foreach name {VIEW_DB VIEW_SPEF VIEW_SDC VIEW_LIBS VIEW_OUT VIEW_CORNER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "VIEWS FAIL: $name is not set"
    exit 1
  }
}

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

# Write the timing model and, once, the abstract
write_timing_model -cell_name torus_ingress -library_name torus_ingress_$::env(VIEW_CORNER) \
  $::env(VIEW_OUT)/torus_ingress_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/torus_ingress.lef
}
puts "views: wrote the $::env(VIEW_CORNER) views"
