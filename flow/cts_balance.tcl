# Leaf balance after the tree (clock skew attempt 3)
# Sourced by flow/cts_post.tcl right after cts_gates.tcl, with placement parasitics. The
# third pass runs again at global route (flow/grt_post.tcl), where the gated branches are
# read with the global route's parasitics.
#
# Causes read on the tree stage's snapshot of the frozen RTL (scripts/report_clock_groups.tcl,
# run 21):
# - The tree builder drives up to 26 leaf buffers from one BUFx8 at its fifth level, over
#   up to 80 um of wire. The leaf buffers' inputs see 100 to 140 ps of slew, and the leaves
#   at the far end of such a net come up to 40 ps after the near ones.
# - The gated staging entries of the far slice hang behind three of the tree builder's delay
#   buffers and come about 20 ps after the ungated mean; flow/cts_gates.tcl only delays
#   early gates.
# - Some gates still come more than 12 ps early after cts_gates.tcl: the csr counters' at
#   the tree stage, and at global route some staging entries of slices 2 and 3, which the
#   tree stage's placement estimate put 10 to 15 ps later against the mean than global
#   route does (run 21).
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
#    small buffer ahead of its clock pin (::balance_pad_gates in flow/balance_procs.tcl).

source [file join [file dirname [info script]] balance_procs.tcl]

set balance_slew 70.0
set balance_late 12.0
set balance_cell BUFx16f_ASAP7_75t_L
set balance_pad_cell BUFx2_ASAP7_75t_L

set block [ord::get_db_block]
set core_pins [::balance_core_pins]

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
# cts_gates.tcl delays early gates in steps of about 28 ps and leaves those within 12 ps of
# the mean; one BUFx2 moves a gate's registers by less than such a step.
::balance_pad_gates cts -placement clkgate_pad $balance_late $balance_pad_cell
