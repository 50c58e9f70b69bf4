# After the clock tree

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Register clock pins
proc ::cts_is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[regexp {^(DFF|SDF|DHLx|DLLx)} [$master getName]] && [$iterm getMTerm] ne "NULL"
                && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Leaf nets of a clock's ungated tree
# Walks from the port through buffers and inverters, stopping at clock gates and registers.
# Returns the nets that drive at least one register clock pin.
proc ::cts_leaf_nets {port} {
  set block [ord::get_db_block]
  set start [[$block findBTerm $port] getNet]
  set queue [list $start]
  set leaves {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[::cts_is_register_clock $iterm]} { set is_leaf 1; continue }
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
    if {$is_leaf} { lappend leaves $net }
  }
  return $leaves
}

# Driver location of a net
proc ::cts_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  error "cts_post: [$net getName] has no driver"
}

# SRAM clock pins on the register tree
# flow/cts_pre.tcl took them off the clock net. Each SRAM gets a clock buffer of its own
# beside its clock pins, fed from the net that feeds the leaf buffer nearest those pins, so
# it sits at the level of the leaf buffers and the SRAM is clocked with the registers around
# it. Each SRAM clock pin loads 25 fF, and hung directly on a leaf net the two of them
# (50 fF, 12 um away) gave that leaf's registers up to 78 ps of clock slew at TT with
# global-route parasitics, over the 60 ps limit (run 12's global-route database).
set leaves [::cts_leaf_nets $::sram_clock_net]
if {![llength $leaves]} { error "cts_post: no leaf nets found under $::sram_clock_net" }
set leaf_xy {}
foreach net $leaves { lappend leaf_xy [list $net {*}[::cts_driver_xy $net]] }
puts "cts_post: [llength $leaves] leaf nets of the ungated $::sram_clock_net tree"

# Input net of a leaf net's driver
proc ::cts_parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} { continue }
    set driver [$iterm getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      error "cts_post: [$net getName] is driven by [$driver getName], not by a buffer"
    }
    set in_net [[$driver findITerm A] getNet]
    if {$in_net eq "NULL"} { error "cts_post: [$driver getName]/A is not connected" }
    return $in_net
  }
  error "cts_post: [$net getName] has no driver"
}

set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
if {$sram_buffer_master eq "NULL"} { error "cts_post: no BUFx12_ASAP7_75t_L" }
set sram_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend sram_pins $inst_name $pin_name
}
set sram_count 0
dict for {inst_name pin_names} $sram_pins {
  set inst [$block findInst $inst_name]
  set px 0
  set py 0
  foreach pin_name $pin_names {
    set box [[$inst findITerm $pin_name] getBBox]
    incr px [expr {([$box xMin] + [$box xMax]) / 2}]
    incr py [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set px [expr {$px / [llength $pin_names]}]
  set py [expr {$py / [llength $pin_names]}]
  set best ""
  set best_d 0
  foreach leaf $leaf_xy {
    lassign $leaf net x y
    set d [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $d < $best_d} { set best $net; set best_d $d }
  }
  set parent [::cts_parent_net $best]

  # Place the buffer just outside the macro edge that holds the clock pins
  set macro_box [$inst getBBox]
  set gap [expr {2 * $dbu}]
  if {$px - [$macro_box xMin] < [$macro_box xMax] - $px} {
    set bx [expr {[$macro_box xMin] - $gap - [$sram_buffer_master getWidth]}]
  } else {
    set bx [expr {[$macro_box xMax] + $gap}]
  }
  set name clkbuf_sram_${sram_count}_clk_core_regs
  set buffer [odb::dbInst_create $block $sram_buffer_master $name]
  set out_net [odb::dbNet_create $block clknet_sram_${sram_count}_clk_core_regs]
  $out_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation $bx [expr {$py - [$sram_buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  foreach pin_name $pin_names { [$inst findITerm $pin_name] connect $out_net }
  puts [format "cts_post: %s %s on %s, buffer %s fed beside the driver of %s" $inst_name \
    [join $pin_names /] [$out_net getName] $name [$best getName]]
  incr sram_count
}
if {$sram_count != 12} { error "cts_post: gave $sram_count SRAMs a clock buffer, expected 12" }

# Clock constraints after the tree
# Port budgets now count from the registers' mean arrival (signoff help timing).
set ::clock_tree_built 1
source $::env(FLOW_PROJECT_ROOT)/flow/torus_ingress_flow.sdc
estimate_parasitics -placement

# Gated branches
source $::env(FLOW_PROJECT_ROOT)/flow/cts_gates.tcl

# Stronger drivers of slow leaf inputs
source $::env(FLOW_PROJECT_ROOT)/flow/cts_upsize.tcl

# Mean arrivals of the two clocks (review row R14)
# clk_core and clk_axi come from one root with aligned edges and are timed together, so
# their trees have to end within 30 ps of each other. The clk_axi tree is far smaller, and
# buffers ahead of its root make up the difference at the slow corner.
set axi_port_net [[$block findBTerm clk_axi] getNet]
set balance_cell BUFx4_ASAP7_75t_L
set core_mean [mean_clock_arrival clk_core slow]
set axi_mean [mean_clock_arrival clk_axi slow]
puts [format "cts_post: mean arrival at slow: clk_core %.1f ps, clk_axi %.1f ps" $core_mean $axi_mean]

# Insert one balance buffer next to the loads of the port net
set ::balance_count 0
proc ::cts_balance_buffer {net cell} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { set box [[$iterm getInst] getBBox]; break }
  }
  set name clk_axi_balance_$::balance_count
  incr ::balance_count
  insert_buffer -net [$net getName] -buffer_cell $cell \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name $name -net_name $name
}

# Grow the chain until the clk_axi root is late enough
# A mean takes about a minute at this size, so each step reads only the arrival at the input
# of the tree's root, which every clk_axi register follows.
proc ::cts_pin_arrival {pin} {
  sta::worst_slack_cmd max
  set edges [::clock_arrival::edges [lindex [[get_pins $pin] vertices] 0] rise max]
  if {![dict exists $edges {clk_axi slow rise}]} { error "cts_post: no slow rising clk_axi arrival at $pin" }
  return [sta::time_sta_ui [dict get $edges {clk_axi slow rise}]]
}
set gap [expr {$core_mean - $axi_mean}]
if {$gap > 10.0} {
  foreach iterm [$axi_port_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { set root_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  set root_start [::cts_pin_arrival $root_pin]
  set shift 0.0
  while {$gap - $shift > 10.0 && $::balance_count < 40} {
    ::cts_balance_buffer $axi_port_net $balance_cell
    estimate_parasitics -placement
    set shift [expr {[::cts_pin_arrival $root_pin] - $root_start}]
    puts [format "cts_post: %d balance buffers move the clk_axi root by %.1f ps" $::balance_count $shift]
  }
  set axi_mean [mean_clock_arrival clk_axi slow]
}

# Finish the chain on the routed means at both corners
# The root's shift overstates the shift of the clk_axi mean, so the chain is finished on
# the two clocks' means. Placement parasitics also overstate the long clk_core tree against
# the short clk_axi one: run 32's routed base (41f671f, make check-clock with the flow's
# SPEF) put the clk_core mean minus the clk_axi mean 35.0 ps lower at SS and 27.8 ps lower
# at FF than this step measured (3.5 and 18.4 ps here, -31.5 and -9.4 ps routed, over the
# limit of 30 at SS); runs 30 and 31 had shown the same drift at SS (about 5 ps here,
# -26.4 ps routed). The chain is therefore sized on the differences that the routed block
# will show, each corner's measured difference less its drift: a buffer is added while
# their average exceeds mean_tolerance, about half of what one buffer moves it, and the
# buffer nearest the port is taken out while the average lies below -mean_tolerance.
set mean_tolerance 12.0
set routed_drift_slow 35.0
set routed_drift_fast 27.8
proc ::cts_mean_gaps {} {
  set gaps {}
  foreach clock {clk_core clk_axi} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner {slow fast} {
      if {![dict exists $means $corner]} { error "cts_post: no $corner mean arrival of $clock" }
      dict set found $clock $corner [sta::time_sta_ui [dict get $means $corner]]
    }
  }
  foreach corner {slow fast} {
    lappend gaps [expr {[dict get $found clk_core $corner] - [dict get $found clk_axi $corner]}]
  }
  return $gaps
}
proc ::cts_routed_gap {gap_slow gap_fast} {
  return [expr {(($gap_slow - $::routed_drift_slow) + ($gap_fast - $::routed_drift_fast)) / 2.0}]
}
set ::routed_drift_slow $routed_drift_slow
set ::routed_drift_fast $routed_drift_fast

# Take out the chain buffer that the port drives
proc ::cts_unbalance_buffer {net} {
  set block [ord::get_db_block]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match clk_axi_balance_* [[$iterm getInst] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} { error "cts_post: the clk_axi port drives no balance buffer" }
  set out_net [[$buffer findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $buffer} { continue }
    $iterm disconnect
    $iterm connect $net
  }
  puts "cts_post: removed [$buffer getName]"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out_net
  incr ::balance_count -1
}

lassign [::cts_mean_gaps] gap_slow gap_fast
puts [format "cts_post: %d balance buffers, means of clk_core minus clk_axi %.1f ps at slow, %.1f ps at fast, %.1f ps expected routed" \
  $::balance_count $gap_slow $gap_fast [::cts_routed_gap $gap_slow $gap_fast]]
while {[::cts_routed_gap $gap_slow $gap_fast] > $mean_tolerance && $::balance_count < 40} {
  ::cts_balance_buffer $axi_port_net $balance_cell
  estimate_parasitics -placement
  lassign [::cts_mean_gaps] gap_slow gap_fast
  puts [format "cts_post: %d balance buffers, means of clk_core minus clk_axi %.1f ps at slow, %.1f ps at fast, %.1f ps expected routed" \
    $::balance_count $gap_slow $gap_fast [::cts_routed_gap $gap_slow $gap_fast]]
}
while {[::cts_routed_gap $gap_slow $gap_fast] < -$mean_tolerance && $::balance_count > 0} {
  ::cts_unbalance_buffer $axi_port_net
  estimate_parasitics -placement
  lassign [::cts_mean_gaps] gap_slow gap_fast
  puts [format "cts_post: %d balance buffers, means of clk_core minus clk_axi %.1f ps at slow, %.1f ps at fast, %.1f ps expected routed" \
    $::balance_count $gap_slow $gap_fast [::cts_routed_gap $gap_slow $gap_fast]]
}
set core_mean [mean_clock_arrival clk_core slow]
set axi_mean [mean_clock_arrival clk_axi slow]
puts [format "cts_post: %d balance buffers, mean arrival at slow: clk_core %.1f ps, clk_axi %.1f ps" $::balance_count $core_mean $axi_mean]

# Scan chains in order of clock arrival
# Hops between leaf nets of the tree carry the derate of the part they do not share, and
# nearly every failing hold endpoint after the tree is such a scan hop. The chains are
# restitched on the final arrivals, before the hold repair.
source $::env(FLOW_PROJECT_ROOT)/flow/scan_restitch.tcl

# Keep the database before repair, for path analysis
write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb
write_sdc $::env(RESULTS_DIR)/4_1_pre_repair.sdc

# Setup repair after the tree
# The base keeps 30 ps of setup for the ECO's period step of 28.5 ps (review row R13), and
# the SLVT share stays within the plan's 28% (make check-vt). On the tree of b04fb10 the
# repair took the worst slack from -137.2 ps to -38.5 ps in its first 130 moves (13 minutes)
# and then lost ground over the other 1,500 endpoints at ten moves a minute, so it stops at
# 150 moves.
repair_timing -setup -setup_margin 30 -max_iterations 150 -verbose

# Timing repair after the tree
# The hold margin comes from the make call (HOLD_SLACK_MARGIN).
source $::env(FLOW_PROJECT_ROOT)/flow/repair.tcl
source $::env(FLOW_PROJECT_ROOT)/flow/fence_join.tcl
detailed_placement
check_placement -verbose
source $::env(FLOW_PROJECT_ROOT)/flow/global_connect.tcl
estimate_parasitics -placement

# Report of the tree
set report [open $::env(REPORTS_DIR)/cts_clocks.txt w]
foreach corner {slow fast} {
  foreach clock {clk_core clk_axi} {
    puts $report [format "mean_arrival %s %s %.1f" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
close $report
report_clock_skew
report_tns
report_worst_slack -max
report_worst_slack -min
