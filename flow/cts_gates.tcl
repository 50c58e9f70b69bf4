# Gated branches against the register tree

# The tree builder hangs each clock gate high in the tree, and the registers behind a gate
# came out up to 80 ps ahead of the ungated ones. A chain of buffers at the gate's clock pin
# moves the gate and its registers back to the ungated mean, which also gives the gate's
# enable that much more time.
set gate_cell BUFx4_ASAP7_75t_L
set gate_tolerance 12.0

# Register clock pins fed from a net through buffers and inverters
proc ::cts_register_pins {net} {
  set queue [list $net]
  set pins {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[::cts_is_register_clock $iterm]} {
        lappend pins "[$inst getName]/CLK"
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return $pins
}

# Mean slow rising arrival of up to count pins, spread over the list
proc ::cts_sample_mean {pins clock count} {
  set step [expr {max(1, [llength $pins] / $count)}]
  set sum 0.0
  set found 0
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    set edges [::clock_arrival::edges [lindex [[get_pins [lindex $pins $i]] vertices] 0] rise max]
    if {[dict exists $edges [list $clock slow rise]]} {
      set sum [expr {$sum + [sta::time_sta_ui [dict get $edges [list $clock slow rise]]]}]
      incr found
    }
  }
  if {!$found} { error "cts_gates: no slow $clock arrival at [lindex $pins 0] and the rest" }
  return [expr {$sum / $found}]
}

# Put one buffer ahead of a gate's clock pin
# Made in the database, because insert_buffer with -load_pins crashed on these pins.
set ::gate_delay_count 0
proc ::cts_delay_gate {inst cell} {
  set block [ord::get_db_block]
  set name clkgate_delay_$::gate_delay_count
  incr ::gate_delay_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set box [$inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set iterm [$inst findITerm CLK]
  set source [$iterm getNet]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
}

# Delay buffers of the tree builder that make gated branches late
source $::env(FLOW_PROJECT_ROOT)/flow/cts_delay_trim.tcl

# Reference means of the ungated registers
sta::worst_slack_cmd max
set reference {}
foreach clock {clk_core clk_axi} {
  set ungated {}
  foreach net [::cts_leaf_nets $clock] {
    foreach iterm [$net getITerms] {
      if {[::cts_is_register_clock $iterm]} { lappend ungated "[[$iterm getInst] getName]/CLK" }
    }
  }
  dict set reference $clock [::cts_sample_mean $ungated $clock 400]
  puts [format "cts_gates: %s, %d ungated registers, mean %.1f ps" $clock [llength $ungated] [dict get $reference $clock]]
}

# Lateness of each gate's registers
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} { continue }
  set pins [::cts_register_pins [[$inst findITerm GCLK] getNet]]
  if {![llength $pins]} { continue }
  set edges [::clock_arrival::edges [lindex [[get_pins "[$inst getName]/CLK"] vertices] 0] rise max]
  set clock [lindex [lindex [dict keys $edges] 0] 0]
  if {![dict exists $reference $clock]} { error "cts_gates: [$inst getName] is on $clock" }
  set early [expr {[dict get $reference $clock] - [::cts_sample_mean $pins $clock 16]}]
  lappend gates [list $inst $clock $pins $early]
}

# Measure one buffer on the earliest gate, then size the other chains from it
set gates [lsort -real -decreasing -index 3 $gates]
set step 0.0
set added 0
foreach entry $gates {
  lassign $entry inst clock pins early
  if {$early < $gate_tolerance} { continue }
  if {$step == 0.0} {
    set before [::cts_sample_mean $pins $clock 16]
    ::cts_delay_gate $inst $gate_cell
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set step [expr {max(5.0, [::cts_sample_mean $pins $clock 16] - $before)}]
    set count [expr {int(round($early / $step))}]
    set done 1
    puts [format "cts_gates: one %s adds %.1f ps" $gate_cell $step]
  } else {
    set count [expr {int(round($early / $step))}]
    set done 0
  }
  for {set n $done} {$n < $count} {incr n} { ::cts_delay_gate $inst $gate_cell }
  incr added $count
  puts [format "cts_gates: %s, registers %.1f ps early, %d buffers" [$inst getName] $early $count]
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# Report the gates afterwards
set worst 0.0
foreach entry $gates {
  lassign $entry inst clock pins early
  set now [expr {[dict get $reference $clock] - [::cts_sample_mean $pins $clock 16]}]
  if {abs($now) > abs($worst)} { set worst $now }
}
puts [format "cts_gates: %d buffers at %d gates, worst gated group now %.1f ps off its clock's ungated mean" $added [llength $gates] $worst]
