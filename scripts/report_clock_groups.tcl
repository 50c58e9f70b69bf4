# Clock arrival by branch
# A diagnostic, not a check: lists the clk_core registers' slow arrival by the clock gate
# above them (or "ungated") and by leaf net, so that the early and late branches behind the
# skew can be found. The arrival is the mean of the early and late rise, as in
# scripts/check_clock_tree.tcl.
# Inputs: GROUPS_DB, GROUPS_SDC, GROUPS_LIBS, FLOW_HOME; GROUPS_SPEF for a routed database, or
# GROUPS_GLOBAL_ROUTE=1 for a database after global route.
# Output: one line a leaf net, sorted by its mean arrival, on stdout.

foreach name {GROUPS_DB GROUPS_SDC GROUPS_LIBS FLOW_HOME} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "GROUPS ERROR: $name is not set"
    exit 1
  }
}
foreach lib $::env(GROUPS_LIBS) { read_liberty $lib }
read_db $::env(GROUPS_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(GROUPS_SDC)
set_propagated_clock [all_clocks]
set spef [expr {[info exists ::env(GROUPS_SPEF)] ? [string trim $::env(GROUPS_SPEF)] : ""}]
if {$spef ne ""} {
  read_spef $spef
} elseif {[info exists ::env(GROUPS_GLOBAL_ROUTE)] && $::env(GROUPS_GLOBAL_ROUTE)} {
  # The global route's guides, kept in the database
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -global_routing
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The clock gate above a net, or "ungated"
proc gate_above {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return ungated }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} { return [$driver getName] }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "ungated" }
    set net [$input getNet]
  }
}

# The driver of the net that feeds a net's driver
proc parent_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} { continue }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
        foreach up [[$input getNet] getITerms] {
          if {[$up getIoType] eq "OUTPUT"} { return [[$up getInst] getName] }
        }
      }
    }
  }
  return port
}

# Depth of a net in buffers and gates from the clock port
proc depth_of {net} {
  set depth 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return $depth }
    incr depth
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $depth }
    set net [$input getNet]
  }
}

set leaves {}
set all {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} { continue }
  set name "[$inst getName]/CLK"
  set pin [get_pins $name]
  if {[get_name [get_property $pin clocks]] ne "clk_core"} { continue }
  set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  set net [[$inst findITerm CLK] getNet]
  dict lappend leaves [$net getName] $time
  lappend all $time
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
puts [format "groups: clk_core %d registers, min %.1f mean %.1f max %.1f ps" [llength $all] \
  [tcl::mathfunc::min {*}$all] $mean [tcl::mathfunc::max {*}$all]]
set rows {}
dict for {net times} $leaves {
  set dbnet [$block findNet $net]
  set box [$dbnet getTermBBox]
  set dbu [$block getDefUnits]
  lappend rows [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times] $net \
    [gate_above $dbnet] [depth_of $dbnet] [parent_of $dbnet] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
}
foreach row [lsort -real -index 0 $rows] {
  lassign $row m lo hi n net gate depth parent x y
  puts [format "leaf %7.1f %7.1f %7.1f %4d depth %2d at %6.1f %5.1f %s under %s from %s" $m $lo $hi $n $depth $x $y $net $gate $parent]
}
