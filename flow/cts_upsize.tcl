# Stronger drivers of slow leaf inputs

# A tree buffer whose input slew exceeds upsize_slew, and whose registers come more than
# upsize_late after the clk_core mean, gets its driver swapped to BUFx16f. This is pass 1
# of the leaf balance tried in clock skew attempt 2 (flow/cts_balance.tcl, run 21), taken
# into the flow alone. On the mended RTL's tree, after flow/cts_delay_trim.tcl, the latest
# registers were the ungated leaves at the far west of one sixth-level net, 74 um long, whose
# leaf buffers saw the slowest input slew: swapping that one driver took the clk_core skew
# at SS from 51.7 to 44.9 ps with placement parasitics (4_1_pre_repair.odb, make
# check-clock), with the mean unchanged.
set upsize_slew 70.0
set upsize_late 12.0
set upsize_cell BUFx16f_ASAP7_75t_L

# Register clock pins below a net, through buffers, inverters and clock gates
proc ::upsize_register_pins {net} {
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
      } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return $pins
}
proc ::upsize_mean {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

set block [ord::get_db_block]
sta::worst_slack_cmd max
set core_pins [::upsize_register_pins [[$block findBTerm clk_core] getNet]]
if {![llength $core_pins]} { error "cts_upsize: no clk_core register found" }
set mean [::upsize_mean $core_pins]
set upsized {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} { continue }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} { continue }
  if {[get_property [get_pins "[$inst getName]/A"] slew_max_rise] <= $upsize_slew} { continue }
  set driver ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { continue }
  if {[[$driver getMaster] getName] eq $upsize_cell || [dict exists $upsized [$driver getName]]} { continue }
  set below [::upsize_register_pins [[$inst findITerm Y] getNet]]
  if {![llength $below] || [::upsize_mean $below] - $mean <= $upsize_late} { continue }
  dict set upsized [$driver getName] [[$driver getMaster] getName]
}
set master [[ord::get_db] findMaster $upsize_cell]
if {$master eq "NULL"} { error "cts_upsize: no $upsize_cell" }
dict for {name old} $upsized {
  [$block findInst $name] swapMaster $master
  puts "cts_upsize: $name from $old to $upsize_cell"
}
estimate_parasitics -placement
puts [format "cts_upsize: %d tree buffers to %s, clk_core mean %.1f ps" [dict size $upsized] $upsize_cell \
  [::upsize_mean $core_pins]]
