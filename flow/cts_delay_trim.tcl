# Delay buffers of the tree builder's latency balance that make gated branches late

# The tree builder hangs the clock gates on a tree of their own and then balances it against
# the register tree by putting delay buffers (delaybuf_*) on its branches (CTS-0033). With
# the mended RTL's placement, the gated registers behind four of those buffers in series came
# about 85 ps after the ungated mean right after the tree, with placement parasitics, and
# those behind three up to 70 ps after it, while the gated registers behind none lay within
# 8 ps of it. The balance's own estimate of those branches is off by that much; this step
# measures instead. flow/cts_gates.tcl, which runs next, only delays early gates.
#
# Each delay buffer is judged from the leaves up, so that the buffers that serve fewer gates
# go first. It is removed, and its input net takes its loads, where the latest gated register
# group below it comes more than half the buffer's delay after its clock's ungated mean, so
# that the removal brings that group nearer the mean, and the earliest group below it would
# not end more than trim_early before the mean; the buffers already removed below are
# counted. flow/cts_gates.tcl then delays the groups that end early, in steps of about 27 ps.
# A buffer with an ungated register or an SRAM below it is kept.
set trim_early 45.0

# Mean slow rising arrival at a list of pins
proc ::cts_trim_mean {pins clock} {
  set sum 0.0
  set found 0
  foreach pin $pins {
    set edges [::clock_arrival::edges [lindex [[get_pins $pin] vertices] 0] rise max]
    if {[dict exists $edges [list $clock slow rise]]} {
      set sum [expr {$sum + [sta::time_sta_ui [dict get $edges [list $clock slow rise]]]}]
      incr found
    }
  }
  if {!$found} { error "cts_delay_trim: no slow $clock arrival at [lindex $pins 0] and the rest" }
  return [expr {$sum / $found}]
}

# Slow rising arrival at one pin
proc ::cts_trim_arrival {pin clock} { return [::cts_trim_mean [list $pin] $clock] }

# Clock gates and other clock sinks below a net, through buffers and inverters
# Returns a dict with the gates (ICG instances) and a count of other sinks.
proc ::cts_trim_below {net} {
  set queue [list $net]
  set gates {}
  set others 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^ICG} $master]} {
        lappend gates $inst
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } else {
        incr others
      }
    }
  }
  return [dict create gates $gates others $others]
}

sta::worst_slack_cmd max
set block [ord::get_db_block]

# Ungated means
set trim_reference {}
foreach clock {clk_core clk_axi} {
  set ungated {}
  foreach net [::cts_leaf_nets $clock] {
    foreach iterm [$net getITerms] {
      if {[::cts_is_register_clock $iterm]} { lappend ungated "[[$iterm getInst] getName]/CLK" }
    }
  }
  set step [expr {max(1, [llength $ungated] / 400)}]
  set sample {}
  for {set i 0} {$i < [llength $ungated]} {incr i $step} { lappend sample [lindex $ungated $i] }
  dict set trim_reference $clock [::cts_trim_mean $sample $clock]
}

# Lateness of each gate's registers against its clock's ungated mean
set trim_late {}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} { continue }
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} { continue }
  set pins [::cts_register_pins $gclk]
  if {![llength $pins]} { continue }
  set edges [::clock_arrival::edges [lindex [[get_pins "[$inst getName]/CLK"] vertices] 0] rise max]
  set clock [lindex [lindex [dict keys $edges] 0] 0]
  if {![dict exists $trim_reference $clock]} { error "cts_delay_trim: [$inst getName] is on $clock" }
  dict set trim_late [$inst getName] [list $clock [expr {[::cts_trim_mean $pins $clock] - [dict get $trim_reference $clock]}]]
}

# Delay buffers from the root down, with the delay that each adds
set trim_buffers {}
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} { continue }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} { error "cts_delay_trim: [$inst getName] is not connected" }
  set below [::cts_trim_below $out_net]
  set gate_names {}
  foreach gate [dict get $below gates] { lappend gate_names [$gate getName] }
  set clock ""
  foreach name $gate_names {
    if {[dict exists $trim_late $name]} { set clock [lindex [dict get $trim_late $name] 0] }
  }
  if {$clock eq ""} {
    puts "cts_delay_trim: [$inst getName] kept, no gated registers below it"
    continue
  }
  set arrive [::cts_trim_arrival "[$inst getName]/A" $clock]
  set delay [expr {[::cts_trim_arrival "[$inst getName]/Y" $clock] - $arrive}]
  lappend trim_buffers [list $inst $arrive $delay $gate_names [dict get $below others] $clock]
}
set trim_buffers [lsort -real -decreasing -index 1 $trim_buffers]

# Judge and remove
set removed {}
set trim_count 0
foreach entry $trim_buffers {
  lassign $entry inst arrive delay gate_names others clock
  set name [$inst getName]
  if {$others} {
    puts [format "cts_delay_trim: %s kept, %d other sinks below it" $name $others]
    continue
  }
  set earliest ""
  set latest ""
  foreach gate $gate_names {
    if {![dict exists $trim_late $gate]} { continue }
    set late [expr {[lindex [dict get $trim_late $gate] 1] - ([dict exists $removed $gate] ? [dict get $removed $gate] : 0.0)}]
    if {$earliest eq "" || $late < $earliest} { set earliest $late }
    if {$latest eq "" || $late > $latest} { set latest $late }
  }
  if {$latest <= $delay / 2.0 || $earliest - $delay < -$trim_early} {
    puts [format "cts_delay_trim: %s kept, adds %.1f ps, the %d gates below %.1f to %.1f ps late" \
      $name $delay [llength $gate_names] $earliest $latest]
    continue
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} { continue }
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  foreach gate $gate_names { dict set removed $gate [expr {([dict exists $removed $gate] ? [dict get $removed $gate] : 0.0) + $delay}] }
  incr trim_count
  puts [format "cts_delay_trim: %s removed, added %.1f ps, the %d gates below %.1f to %.1f ps late" \
    $name $delay [llength $gate_names] $earliest $latest]
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# Report the gates afterwards
set latest -1e9
set earliest 1e9
foreach name [dict keys $trim_late] {
  set inst [$block findInst $name]
  set clock [lindex [dict get $trim_late $name] 0]
  set now [expr {[::cts_trim_mean [::cts_register_pins [[$inst findITerm GCLK] getNet]] $clock] - [dict get $trim_reference $clock]}]
  if {$now > $latest} { set latest $now }
  if {$now < $earliest} { set earliest $now }
}
puts [format "cts_delay_trim: removed %d of %d delay buffers, gated groups now %.1f to %.1f ps after their clock's ungated mean" \
  $trim_count [llength $trim_buffers] $earliest $latest]
