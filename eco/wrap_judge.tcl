# Setup at SS of a patched database before its detailed route
# Nets that the patch left alone take the sign-off parasitics of the 1.0625 GHz revision
# (the base's extraction, exact there since its rounds moved no wire); the patch's new and
# touched nets take the placement estimate. Run on the revision itself, the same reading
# gives the baseline, so that the difference is the patch's cost. It judges a structure
# before the hour of detailed routing, and is not a sign-off figure.
foreach name {WRAP_JUDGE_DB JUDGE_SPEF CORE_PERIOD_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "wrap judge: $name is not set" }
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WRAP_JUDGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(FLOW_PROJECT_ROOT)/flow/torus_ingress_flow.sdc
estimate_parasitics -placement
read_spef -corner slow $::env(JUDGE_SPEF)/SS.spef

set failing [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
set tns 0.0
set worst 1e9
set groups [dict create]
foreach path $failing {
  set slack [get_property $path slack]
  set tns [expr {$tns + $slack}]
  set worst [expr {min($worst, $slack)}]
  set pin [get_full_name [get_property $path endpoint]]
  set group [regsub -all {\[[0-9]+\]} [regsub {\$.*$} $pin {}] {[]}]
  dict incr groups $group
}
if {![llength $failing]} {
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
}
puts [format "wrap judge: setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $worst $tns [llength $failing]]
foreach group [lsort [dict keys $groups]] { puts "wrap judge:   [dict get $groups $group] at $group" }

# The endpoints that the patch drives, and the worst paths
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(u_buffer\.flight_port|g_slice\[0\]\.u_slice\.(in_data\[1[345]\]|sram_write_data\[13\]|g_vc\[[0-7]\]\.g_entry\[[0-2]\]\.(shift_)?data\[13\]))} [string map {\\ {}} $name]]} { continue }
  set pin [sta::find_pin "$name/D"]
  if {$pin eq "NULL" || $pin eq ""} { error "wrap judge: no pin $name/D" }
  set path [lindex [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 1] 0]
  if {$path ne ""} { puts [format "wrap judge: %-55s %.1f ps" $name [get_property $path slack]] }
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1
