# Timing models as OpenSTA reads them

foreach name {CHECK_LIBS CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "VIEWS CHECK FAIL: $name is not set"
    exit 1
  }
}
foreach path $::env(CHECK_LIBS) { read_liberty $path }
set file [open $::env(CHECK_OUT) w]
set libraries [sta::liberty_library_iterator]
while {[$libraries has_next]} {
  set library [$libraries next]
  set corner [$library name]
  set cell [$library find_liberty_cell torus_ingress]
  if {$cell eq "NULL"} {
    puts "VIEWS CHECK FAIL: no cell torus_ingress in $corner"
    exit 1
  }

  # Write every port bit
  set ports [$cell liberty_port_iterator]
  set count 0
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        set bit [$bits next]
        puts $file [join [list port $corner [$bit name] [sta::liberty_port_direction $bit]] \t]
        incr count
      }
      $bits finish
    } else {
      puts $file [join [list port $corner [$port name] [sta::liberty_port_direction $port]] \t]
      incr count
    }
  }
  $ports finish

  # Write every arc
  # Clock tree latency arcs have no from pin.
  set arcs 0
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set from [expr {$from eq "NULL" ? "-" : [$from name]}]
    puts $file [join [list arc $corner $from [[$arc_set to] name] [$arc_set role]] \t]
    incr arcs
  }
  puts "views check: $corner read by OpenSTA, $count ports, $arcs arcs"
}
$libraries finish
close $file
