# Clock tree balance check

proc stop {text} {
  puts "[expr {[info exists ::env(CHECK_CORNER)] ? "clock: $::env(CHECK_CORNER) FAIL:" : "CLOCK TREE FAIL:"}] $text"
  exit 1
}
foreach name {CHECK_DB CHECK_SDC CHECK_OUT FLOW_HOME} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { stop "$name is not set" }
}
set spef [expr {[info exists ::env(CHECK_SPEF)] ? [string trim $::env(CHECK_SPEF)] : ""}]
foreach path [list $::env(CHECK_DB) $::env(CHECK_SDC) {*}$spef] {
  if {![file exists $path]} { stop "$path does not exist" }
}
set corners {slow fast}

# Start one session for each corner
# Each session reads only its own corner's Liberty, so that every figure is for one corner.
if {![info exists ::env(CHECK_CORNER)]} {
  file mkdir $::env(CHECK_OUT)
  foreach corner $corners {
    set key CHECK_[string toupper $corner]_LIBS
    if {![info exists ::env($key)] || [string trim $::env($key)] eq ""} { stop "$key is not set" }
    set ::env(CHECK_CORNER) $corner
    set ::env(CHECK_LIBS) $::env($key)
    # A corner's own extraction, where one is given, takes the place of CHECK_SPEF
    set spef_key CHECK_[string toupper $corner]_SPEF
    if {[info exists ::env($spef_key)] && [string trim $::env($spef_key)] ne ""} {
      if {![file exists $::env($spef_key)]} { stop "$::env($spef_key) does not exist" }
      set ::env(CHECK_SPEF) $::env($spef_key)
    }
    set result [file join $::env(CHECK_OUT) $corner.txt]
    file delete $result
    puts "clock: starting the $corner session on $::env(CHECK_DB)"
    set session($corner) [open "|openroad -no_init -no_splash -exit [list [info script]] 2>@1" r]
  }

  # Collect the sessions
  set verdicts {}
  set failed 0
  foreach corner $corners {
    set text [read $session($corner)]
    set status [catch {close $session($corner)}]
    set log [open [file join $::env(CHECK_OUT) $corner.log] w]
    puts -nonewline $log $text
    close $log
    foreach line [split $text "\n"] {
      if {[regexp {^clock: } $line] && ![regexp {/(wclk|rclk) } $line]} { puts $line }
    }
    set result [file join $::env(CHECK_OUT) $corner.txt]
    if {![file exists $result]} {
      incr failed
      lappend verdicts "$corner session ended without a verdict, see [file join $::env(CHECK_OUT) $corner.log]"
      continue
    }
    set file [open $result]
    lassign [split [string trim [read $file]] "\n"] outcome verdict
    close $file
    if {$status || $outcome ne "pass"} { incr failed }
    lappend verdicts $verdict
  }
  if {$failed} {
    puts "CLOCK TREE FAIL: [join $verdicts {; }]"
    exit 1
  }
  puts "CLOCK TREE PASS: [join $verdicts {; }]"
  exit 0
}

# Check this corner's inputs
foreach name {CHECK_CORNER CHECK_LIBS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { stop "$name is not set" }
}
set corner $::env(CHECK_CORNER)
set result_path [file join $::env(CHECK_OUT) $corner.txt]
foreach path $::env(CHECK_LIBS) {
  if {![file exists $path]} { stop "$path does not exist" }
}

# Set the limits
# The two trees' mean register arrivals must agree within 30 ps at every corner (review row
# R14). About 30 ps of skew is the tree's goal (doc/plan.rst, timing targets), listed as
# missed at 51.0 ps of clk_core skew at SS on the closed layouts of the released RTL. A new
# layout may not take that miss further, so clk_core skew at the slow corner fails above
# 51.0 ps; below it, the goal is reported only. The session's corner is read from
# CHECK_CORNER, since the constraints set their own variable of that name.
set clocks {clk_core clk_axi}
set balance_limit 30.0
set skew_goal 30.0
set skew_ceiling_clock clk_core
set skew_ceiling_corner slow
set skew_ceiling 51.0
set tree_fanout_limit 64

# Read the libraries and the database
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
puts "clock: $corner corner, database $::env(CHECK_DB)"

# Find the register and SRAM clock pins
# Clock gates are not sinks of the tree. The SRAMs are listed apart from the registers.
set register_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {wclk rclk}} {
        lappend sram_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    lappend register_pins "[$inst getName]/CLK"
  }
}
if {![llength $register_pins]} { stop "no registers in $::env(CHECK_DB)" }

# Require a built tree
# Before the tree, one net carries thousands of register clock pins, and the arrivals below
# would mean nothing.
set fanout {}
foreach name $register_pins {
  set net [[$block findITerm $name] getNet]
  if {$net eq "NULL"} { stop "$name is not connected" }
  dict incr fanout [$net getName]
}
lassign [lsort -stride 2 -index 1 -integer -decreasing $fanout] widest_net widest
if {$widest > $tree_fanout_limit} { stop "no clock tree, $widest_net drives $widest register clock pins" }
puts "clock: [llength $register_pins] register clock pins on [dict size $fanout] leaf nets, at most $widest on one"

# Read the constraints after the tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Load the parasitics
# The flow sizes the tree for M5 clock wires, so placement estimates use that layer too.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$spef ne ""} {
  read_spef $spef
  puts "clock: parasitics from $spef"
} elseif {$routed} {
  stop "the database is routed, so it needs its SPEF"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock: parasitics estimated from placement"
}

# Measure the arrival at a clock pin
# The mean of the early and late rise arrivals, as in the constraints' mean arrival.
proc arrival {name} {
  set pin [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
  return [expr {($early + $late) / 2.0}]
}
proc clock_of {name} {
  set found [get_property [get_pins $name] clocks]
  return [expr {[llength $found] == 1 ? [get_name $found] : ""}]
}

# Sort the register arrivals by clock
set arrivals [dict create]
set unclocked {}
foreach name $register_pins {
  set clock [clock_of $name]
  set time [arrival $name]
  if {$clock eq "" || $time eq ""} {
    lappend unclocked $name
    continue
  }
  dict lappend arrivals $clock $time
}
if {[llength $unclocked]} {
  stop "[llength $unclocked] register clock pins have no single clock arrival, for example [lrange $unclocked 0 2]"
}

# Report insertion delay and skew
set failures {}
foreach clock $clocks {
  if {![dict exists $arrivals $clock]} { stop "no register is clocked by $clock" }
  set times [dict get $arrivals $clock]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$high - $low}]
  set mean($clock) [mean_clock_arrival $clock]
  set skews($clock) $skew
  puts [format "clock: %s %s, %d registers, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps (goal about %.0f)" \
    $corner $clock [llength $times] $low $average $high $skew $skew_goal]
}

# Hold the listed skew miss
if {$::env(CHECK_CORNER) eq $skew_ceiling_corner && $skews($skew_ceiling_clock) > $skew_ceiling} {
  lappend failures [format "%s skew %.1f ps over the listed %.1f ps" $skew_ceiling_clock \
    $skews($skew_ceiling_clock) $skew_ceiling]
}

# List the SRAM clock pins
set sram_times {}
foreach name $sram_pins {
  set time [arrival $name]
  set clock [clock_of $name]
  if {$time eq "" || $clock eq ""} {
    lappend failures "$name has no clock arrival"
    continue
  }
  lappend sram_times $time
  puts [format "clock: %s %s on %s at %.1f ps" $corner $name $clock $time]
}
if {[llength $sram_times]} {
  puts [format "clock: %s %d SRAM clock pins, min %.1f mean %.1f max %.1f ps" $corner [llength $sram_times] \
    [tcl::mathfunc::min {*}$sram_times] [expr {[tcl::mathop::+ {*}$sram_times] / [llength $sram_times]}] \
    [tcl::mathfunc::max {*}$sram_times]]
} else {
  puts "clock: $corner no SRAM clock pins found"
}

# Compare the mean arrivals of the two trees
set gap [expr {$mean(clk_core) - $mean(clk_axi)}]
if {abs($gap) > $balance_limit} { lappend failures "trees out of balance" }
set figures [format "mean clk_core %.1f clk_axi %.1f ps, difference %.1f ps (limit %.0f), skew clk_core %.1f clk_axi %.1f ps" \
  $mean(clk_core) $mean(clk_axi) $gap $balance_limit $skews(clk_core) $skews(clk_axi)]
puts "clock: $corner $figures"

# Write the verdict
set outcome [expr {[llength $failures] ? "fail" : "pass"}]
set verdict [expr {[llength $failures] ? "$corner [join $failures {, }], $figures" : "$corner $figures"}]
set result [open $result_path w]
puts $result "$outcome\n$verdict"
close $result
puts "clock: $corner $outcome"
exit [expr {[llength $failures] > 0}]
