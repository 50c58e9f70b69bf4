# Procedures of the leaf balance
# Sourced by flow/cts_balance.tcl after the tree and by flow/grt_post.tcl at global route.
# They read the arrivals of the loaded corner (slow) with whatever parasitics the caller has
# estimated; ::balance_pad_gates estimates them again itself, with the option it is given.

# Register clock pins below a net, through buffers, inverters and clock gates
proc ::balance_register_pins {net} {
  set queue [list $net]
  set pins {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF|DHLx|DLLx)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
      } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return $pins
}

# Mean slow arrival (latest rise) at a list of pins
proc ::balance_mean {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

# Driving instance of a net, or ""
proc ::balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return ""
}

# Parasitics after database edits
# With -global_routing, a placement estimate comes first: repair_design stopped with
# EST-0104 (inconsistent parasitics state) after clock pads made by odb inside an
# incremental global route and estimated with -global_routing alone, and ran with the
# placement estimate between (a one-gate trial on run 22's global-route database).
proc ::balance_estimate {parasitics} {
  estimate_parasitics -placement
  if {$parasitics ne "-placement"} { estimate_parasitics $parasitics }
}

# The clk_core register clock pins of the block
proc ::balance_core_pins {} {
  set block [ord::get_db_block]
  set pins [::balance_register_pins [[$block findBTerm clk_core] getNet]]
  if {![llength $pins]} { error "balance: no clk_core register found" }
  return $pins
}

# Early gates one small buffer later
# A clk_core clock gate whose registers come more than `late` before the clock's mean gets
# one buffer of `cell` ahead of its clock pin, placed on the gate (the caller legalizes it).
# The gates are taken from the earliest on. The first buffer is measured, with parasitics
# estimated by `parasitics` (-placement or -global_routing), and a gate is padded only if
# that step is less than twice its earliness, so that each move brings its registers
# nearer the mean. New instances and nets are named PREFIX_N and PREFIX_N_clk.
# Returns the number of gates padded.
proc ::balance_pad_gates {stage parasitics prefix late cell} {
  set block [ord::get_db_block]
  set core_pins [::balance_core_pins]
  set mean [::balance_mean $core_pins]
  set pad_master [[ord::get_db] findMaster $cell]
  if {$pad_master eq "NULL"} { error "balance: no $cell" }

  # Early clk_core gates, earliest first
  set candidates {}
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} { continue }
    set pins [::balance_register_pins [[$inst findITerm GCLK] getNet]]
    if {![llength $pins]} { continue }
    if {[get_name [get_property [get_pins [lindex $pins 0]] clocks]] ne "clk_core"} { continue }
    set early [expr {$mean - [::balance_mean $pins]}]
    if {$early <= $late} { continue }
    lappend candidates [list $early $inst $pins]
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  puts [format "balance %s: clk_core mean %.1f ps, %d gates more than %.1f ps early" $stage $mean \
    [llength $candidates] $late]

  set pads 0
  set step 0.0
  foreach candidate $candidates {
    lassign $candidate early inst pins
    if {$step > 0.0 && $step >= 2.0 * $early} {
      puts [format "balance %s: %s, registers %.1f ps early, left (one %s adds %.1f ps)" $stage \
        [$inst getName] $early $cell $step]
      continue
    }
    set before [::balance_mean $pins]
    set name ${prefix}_$pads
    set buffer [odb::dbInst_create $block $pad_master $name]
    set box [$inst getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set clock_pin [$inst findITerm CLK]
    set source [$clock_pin getNet]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    incr pads
    if {$step == 0.0} {
      ::balance_estimate $parasitics
      set step [expr {[::balance_mean $pins] - $before}]
      puts [format "balance %s: one %s adds %.1f ps" $stage $cell $step]
      if {$step <= 0.0} { error "balance: the first $cell moved its registers by $step ps" }
    }
    puts [format "balance %s: %s, registers %.1f ps early, one %s" $stage [$inst getName] $early $cell]
  }
  ::balance_estimate $parasitics
  puts [format "balance %s: %d gates padded, clk_core mean %.1f ps" $stage $pads [::balance_mean $core_pins]]
  return $pads
}
