# Leaf balance after the tree (experiment, clock skew attempt 2)
# Not part of the flow: flow/cts_post.tcl does not source it. `make skew-trial` tries it on
# the snapshot that the tree stage keeps before repair (4_1_pre_repair.odb) and judges it
# there with placement parasitics (scripts/cts_balance_trial.tcl).
#
# Causes read on that snapshot of the frozen RTL (scripts/report_clock_groups.tcl):
# - The tree builder drives up to 26 leaf buffers from one BUFx8 at its fifth level, over
#   up to 80 um of wire. The leaf buffers' inputs see 100 to 140 ps of slew, and the leaves
#   at the far end of such a net come up to 40 ps after the near ones.
# - The gated staging entries of the far slice hang behind three of the tree builder's delay
#   buffers and come about 20 ps after the ungated mean; flow/cts_gates.tcl only delays
#   early gates.
# Fixes, each in one pass over the whole tree, then measured:
# 1. A tree buffer that gives a load more than balance_slew of slew, where that load's
#    registers come later than balance_late after the clock's mean, becomes BUFx16f.
# 2. A leaf buffer whose registers come later than balance_late after the clock's mean, and
#    whose driver is one of the tree builder's delay buffers, is hung on that buffer's
#    input, one stage earlier, where the stage's delay is less than twice the lateness, so
#    that the move brings the leaf nearer the mean; a delay buffer left without loads is
#    removed. Hanging a late leaf above an ordinary tree buffer was tried too: the long wire
#    that it adds to the trunk net made every other leaf below that net about 15 ps later.
# 3. A clock gate whose registers come more than balance_late before the mean gets one
#    small buffer ahead of its clock pin (below).

set balance_slew 70.0
set balance_late 12.0
set balance_cell BUFx16f_ASAP7_75t_L
set balance_pad_cell BUFx2_ASAP7_75t_L

# Mean slow arrival at the register clock pins below a net, through buffers and gates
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
proc ::balance_mean {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}
proc ::balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return ""
}

set block [ord::get_db_block]
set core_pins [::balance_register_pins [[$block findBTerm clk_core] getNet]]
if {![llength $core_pins]} { error "cts_balance: no clk_core register found" }

# Pass 1: drivers of slow leaf inputs
set mean [::balance_mean $core_pins]
set upsized {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} { continue }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} { continue }
  if {[get_property [get_pins "[$inst getName]/A"] slew_max_rise] <= $balance_slew} { continue }
  set driver [::balance_driver [$input getNet]]
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { continue }
  if {[[$driver getMaster] getName] eq $balance_cell || [dict exists $upsized [$driver getName]]} { continue }
  set below [::balance_register_pins [[$inst findITerm Y] getNet]]
  if {![llength $below] || [::balance_mean $below] - $mean <= $balance_late} { continue }
  dict set upsized [$driver getName] [[$driver getMaster] getName]
}
set master [[ord::get_db] findMaster $balance_cell]
dict for {name old} $upsized {
  set inst [$block findInst $name]
  $inst swapMaster $master
}
estimate_parasitics -placement
puts [format "cts_balance: %d tree buffers to %s, clk_core mean %.1f ps" [dict size $upsized] $balance_cell \
  [::balance_mean $core_pins]]

# Pass 2: late leaves one stage up
set mean [::balance_mean $core_pins]
set moves {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_leaf_} [$inst getName]]} { continue }
  set out [$inst findITerm Y]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} { continue }
  set pins [::balance_register_pins [$out getNet]]
  if {![llength $pins]} { continue }
  set late [expr {[::balance_mean $pins] - $mean}]
  if {$late <= $balance_late} { continue }
  set driver [::balance_driver [[$inst findITerm A] getNet]]
  if {$driver eq "" || ![regexp {^delaybuf_} [$driver getName]]} { continue }
  set gain [expr {[get_property [get_pins "[$driver getName]/Y"] arrival_max_rise] \
    - [get_property [get_pins "[$driver getName]/A"] arrival_max_rise]}]
  if {$gain >= 2.0 * $late} { continue }
  lappend moves [list $inst $driver $late $gain]
}
foreach move $moves {
  lassign $move inst driver late gain
  set up [[$driver findITerm A] getNet]
  set input [$inst findITerm A]
  $input disconnect
  $input connect $up
  puts [format "cts_balance: %s, registers %.1f ps late, hung above %s (%.1f ps)" [$inst getName] $late [$driver getName] $gain]
  set left [[$driver findITerm Y] getNet]
  set loads 0
  foreach iterm [$left getITerms] { if {[$iterm getIoType] eq "INPUT"} { incr loads } }
  if {!$loads} {
    puts "cts_balance: removed [$driver getName], left without loads"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $left
  }
}
estimate_parasitics -placement
puts [format "cts_balance: %d leaves moved, clk_core mean %.1f ps" [llength $moves] [::balance_mean $core_pins]]

# Pass 3: early gates one small buffer later
# flow/cts_gates.tcl delays early gates in steps of about 28 ps and leaves those within 12 ps
# of the mean; after the passes above, the csr counters' gates and some staging gates still
# come more than balance_late early. One BUFx2 ahead of such a gate, measured on the first
# gate, moves its registers by less than a cts_gates step.
set mean [::balance_mean $core_pins]
set pad_master [[ord::get_db] findMaster $balance_pad_cell]
set pads 0
set step 0.0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} { continue }
  set pins [::balance_register_pins [[$inst findITerm GCLK] getNet]]
  if {![llength $pins]} { continue }
  if {[get_name [get_property [get_pins [lindex $pins 0]] clocks]] ne "clk_core"} { continue }
  set early [expr {$mean - [::balance_mean $pins]}]
  if {$early <= $balance_late} { continue }
  if {$step > 0.0 && $step >= 2.0 * $early} { continue }
  set before [::balance_mean $pins]
  set name clkgate_pad_$pads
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
    estimate_parasitics -placement
    set step [expr {[::balance_mean $pins] - $before}]
    puts [format "cts_balance: one %s adds %.1f ps" $balance_pad_cell $step]
  }
  puts [format "cts_balance: %s, registers %.1f ps early, one %s" [$inst getName] $early $balance_pad_cell]
}
estimate_parasitics -placement
puts [format "cts_balance: %d gates padded, clk_core mean %.1f ps" $pads [::balance_mean $core_pins]]
