# Setup of the SRAM read paths at SS

proc stop {text} {
  puts "SRAM PATHS FAIL: $text"
  exit 1
}
foreach name {SRAM_DB SRAM_LIBS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { stop "$name is not set" }
}
set spef [expr {[info exists ::env(SRAM_SPEF)] ? [string trim $::env(SRAM_SPEF)] : ""}]
foreach path [list $::env(SRAM_DB) {*}$spef] {
  if {![file exists $path]} { stop "$path does not exist" }
}

# Read the slow corner alone, so that the SRAM derate is the slow one
foreach library $::env(SRAM_LIBS) { read_liberty $library }
read_db $::env(SRAM_DB)
set ::env(SIGNOFF_ROLE) slow
read_sdc [file join [file dirname [info script]] .. constraints torus_ingress_func.sdc]
if {$spef ne ""} {
  read_spef $spef
  puts "sram paths: parasitics from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "sram paths: parasitics estimated from placement"
}
puts "sram paths: clk_core period [format %.3f [get_property [get_clocks clk_core] period]] ps"

# List the worst endpoint of each group of SRAM-launched paths
set clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] -filter "name == rclk"]
if {[llength $clock_pins] != 12} { stop "[llength $clock_pins] SRAM read clock pins found, expected 12" }
set paths [find_timing_paths -path_delay max -from $clock_pins -group_path_count 100000 -endpoint_path_count 1]
if {![llength $paths]} { stop "no path from the SRAM clock pins" }
set slacks {}
foreach path $paths { lappend slacks [expr {[$path slack] * 1e12}] }
set order [lsort -real -indices $slacks]
set failing 0
foreach slack $slacks { if {$slack < 0} { incr failing } }
puts [format "sram paths: %d endpoints launched by the SRAMs, worst slack %.1f ps, %d failing" \
  [llength $paths] [lindex $slacks [lindex $order 0]] $failing]
foreach index [lrange $order 0 9] {
  set path [lindex $paths $index]
  puts [format "sram paths: %7.1f ps at %s" [lindex $slacks $index] [get_full_name [$path pin]]]
}

# Show the worst path in full
report_checks -path_delay max -from $clock_pins -fields {fanout cap slew} -digits 1
