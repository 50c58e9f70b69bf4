# Netlist, parasitics and constraints as OpenSTA reads them

foreach name {CHECK_LIBS CHECK_NETLIST CHECK_SPEFS CHECK_SDCS CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "VIEWS CHECK FAIL: $name is not set"
    exit 1
  }
}
foreach path $::env(CHECK_LIBS) { read_liberty $path }
read_verilog $::env(CHECK_NETLIST)
link_design torus_ingress

# Write the netlist's ports
set file [open $::env(CHECK_OUT) w]
set ports [get_ports *]
foreach port $ports {
  puts $file [join [list port netlist [get_full_name $port] [sta::port_direction $port]] \t]
}
close $file
puts "views check: netlist linked, [llength $ports] ports"

# Annotate each corner's parasitics
# Drivers without a load (the tree's dummy loads, unread inputs) have no parasitics, so only
# a driver with a load and no parasitics counts.
foreach spef $::env(CHECK_SPEFS) {
  read_spef $spef
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set loaded {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} { continue }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net in {"" NULL}} { continue }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} { lappend loaded $name }
  }
  puts "views check: [file tail $spef], [llength $loaded] drivers with loads and no parasitics [lrange $loaded 0 9]"
}

# Read each mode's constraints
# Names that match nothing show as warnings, which scripts/views_check.sh counts.
foreach sdc $::env(CHECK_SDCS) {
  read_sdc $sdc
  puts "views check: read [file tail $sdc], [llength [all_clocks]] clocks"
}
