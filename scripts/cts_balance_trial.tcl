# Trial of flow/cts_balance.tcl on the tree stage's snapshot
# Inputs: TRIAL_DB (4_1_pre_repair.odb), TRIAL_LIBS (slow Liberty), TRIAL_OUT, FLOW_HOME.
# Writes the balanced database to TRIAL_OUT; scripts/report_clock_groups.tcl reads both.
foreach name {TRIAL_DB TRIAL_LIBS TRIAL_OUT FLOW_HOME} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "TRIAL ERROR: $name is not set"
    exit 1
  }
}
foreach lib $::env(TRIAL_LIBS) { read_liberty $lib }
read_db $::env(TRIAL_DB)
set ::clock_tree_built 1
read_sdc constraints/torus_ingress_func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source flow/cts_balance.tcl
write_db $::env(TRIAL_OUT)
