# Paths from the core reset pin

# Check the inputs
foreach name {RESET_DB RESET_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "reset paths: $name is not set" }
}

# Read the routed block with its extracted parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESET_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(RESET_SPEF)/SS.spef
read_spef -corner fast $::env(RESET_SPEF)/FF.spef
set ::clock_tree_built 1
source $::env(FLOW_PROJECT_ROOT)/constraints/torus_ingress_func.sdc

# Report the worst paths at each corner
set reset [get_ports rst_core_n]
foreach scene {slow fast} {
  foreach kind {max min} {
    set paths [find_timing_paths -from $reset -path_delay $kind -scenes $scene -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} { error "reset paths: no $kind path from rst_core_n at $scene" }
    set worst [lindex [lsort -real -index 1 [lmap path $paths { list $path [get_property $path slack] }]] 0]
    puts [format "reset paths: %s %s, %d endpoints, worst slack %.1f ps at %s" $scene $kind [llength $paths] \
      [lindex $worst 1] [get_full_name [[lindex $worst 0] pin]]]
  }
}
report_checks -from $reset -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
