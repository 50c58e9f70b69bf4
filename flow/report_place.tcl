# Placement timing report

# Load the libraries, the placed database and its constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summary
foreach corner {slow fast} {
  foreach check {max min} {
    puts "corner $corner, [expr {$check eq "max" ? "setup" : "hold"}]:"
    report_checks -path_delay $check -scenes $corner -format end -group_path_count 1 -digits 1
  }
}
report_tns -digits 0
puts "violating endpoints: [sta::endpoint_violation_count max] setup, [sta::endpoint_violation_count min] hold"

# Worst path in full
report_checks -path_delay max -scenes slow -fields {fanout} -digits 1

# Violating endpoints, one line each
set file [open $::env(REPORT_ENDPOINTS) w]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  puts $file "[get_full_name [$path pin]] [format %.1f [expr {[$path slack] * 1e12}]]"
}
close $file
puts "wrote violating endpoints to $::env(REPORT_ENDPOINTS)"
