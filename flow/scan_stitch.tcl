# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Chain of each clock domain
# The constraints time scan_in[15] and scan_out[15] on clk_axi, so chain 15 is that domain's.
set axi_chains {15}
set balance_limit 0.10

# Follow a clock net back to its port through buffers and clock gates
# Returns the port, the nearest clock gate (or the port itself) and the number of inversions.
proc scan_clock_source {net} {
  set gate ""
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {$gate eq ""} { set gate [$bterm getName] }
        return [list [$bterm getName] $gate $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list "" $gate $inversions] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      if {$gate eq ""} { set gate [$inst getName] }
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return [list "" $gate $inversions] }
    if {[regexp {INV} $master]} { incr inversions }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} { return [list "" $gate $inversions] }
  }
  return [list "" $gate $inversions]
}

# Order one leg of a chain in columns, moving away from the x of its pin
# Each column is walked up or down in turn. The number of columns that gives the shortest
# wire is taken, since a flat leg wants one flop to a column and a square one fewer.
proc scan_order_leg {flops pin_x} {
  set count [llength $flops]
  if {$count < 2} { return $flops }
  set distances {}
  foreach flop $flops { lappend distances [expr {abs([lindex $flop 1] - $pin_x)}] }
  set nearest [tcl::mathfunc::min {*}$distances]
  set span [expr {[tcl::mathfunc::max {*}$distances] - $nearest + 1e-6}]
  set best {}
  set best_length 0.0
  for {set columns 1} {$columns < 2 * $count} {set columns [expr {$columns * 2}]} {
    foreach first_up {0 1} {
      set keyed {}
      foreach flop $flops distance $distances {
        set column [expr {min($columns - 1, int(($distance - $nearest) / $span * $columns))}]
        set upward [expr {($column + $first_up) % 2}]
        set height [expr {$upward ? [lindex $flop 2] : -[lindex $flop 2]}]
        lappend keyed [list $column $height $distance $flop]
      }
      set order {}
      foreach item [lsort -integer -index 0 [lsort -real -index 1 [lsort -real -index 2 $keyed]]] {
        lappend order [lindex $item 3]
      }
      set length 0.0
      for {set i 1} {$i < $count} {incr i} {
        set length [expr {$length + abs([lindex $order $i 1] - [lindex $order $i-1 1]) \
          + abs([lindex $order $i 2] - [lindex $order $i-1 2])}]
      }
      if {$best eq "" || $length < $best_length} {
        set best $order
        set best_length $length
      }
    }
  }
  return $best
}

# Centre of a pin in microns
proc scan_pin_point {bterm dbu} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Find the scan ports
set chain_ports [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    set exit [$block findBTerm "scan_out\[$index\]"]
    if {$exit eq "NULL"} {
      utl::error FLW 951 "scan_in\[$index\] has no scan_out\[$index\]"
    }
    dict set chain_ports $index [list $bterm $exit]
  }
}
if {[dict size $chain_ports] == 0} {
  utl::error FLW 952 "no scan_in ports found"
}
set chain_indices [lsort -integer [dict keys $chain_ports]]

# Give each chain its clock domain
set domain_chains [dict create clk_core {} clk_axi {}]
foreach index $chain_indices {
  if {$index in $axi_chains} {
    dict lappend domain_chains clk_axi $index
  } else {
    dict lappend domain_chains clk_core $index
  }
}

# Collect the scan flops by clock domain
# A flop whose clock reaches no port, or reaches one through an inverter, would need a
# lockup latch or its own chain, so it stops the stitch.
set sources [dict create]
set domain_flops [dict create]
set flop_gate [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFHx1* [[$inst getMaster] getName]]} continue
  incr flop_count
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 953 "scan flop [$inst getName] has no clock"
  }
  set key [$clock_net getName]
  if {![dict exists $sources $key]} {
    dict set sources $key [scan_clock_source $clock_net]
  }
  lassign [dict get $sources $key] port gate inversions
  if {$port eq "" || $inversions % 2 != 0} {
    utl::error FLW 954 "scan flop [$inst getName] is clocked from '$port' with $inversions inversions"
  }
  if {![dict exists $domain_chains $port]} {
    utl::error FLW 955 "scan flop [$inst getName] is clocked by $port, which has no chain"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend domain_flops $port [list $inst $x $y]
  dict set flop_gate $inst $gate
}
utl::info FLW 956 "Found $flop_count scan flops in [dict size $sources] clock nets."

# Split each domain into bands of equal count across the strip
# A domain with n chains gets 2n bands, stacked by height. Chain i runs away from its
# scan_in pin in band i of the half nearer the scan_in pins and comes back to its scan_out
# pin in band i of the other half. The turn at the far end then crosses half the height,
# and no chain end lies more than half the height from its pin.
set chains [dict create]
dict for {domain indices} $domain_chains {
  if {![dict exists $domain_flops $domain]} {
    utl::error FLW 964 "no scan flops on $domain for chains $indices"
  }
  set flops [lsort -real -index 2 [dict get $domain_flops $domain]]
  set count [llength $flops]
  set bands [expr {2 * [llength $indices]}]
  if {$bands == 0} {
    utl::error FLW 957 "$count scan flops on $domain, but no chain for them"
  }
  set entry_height 0.0
  set exit_height 0.0
  foreach index $indices {
    lassign [dict get $chain_ports $index] entry exit
    set entry_height [expr {$entry_height + [lindex [scan_pin_point $entry $dbu] 1]}]
    set exit_height [expr {$exit_height + [lindex [scan_pin_point $exit $dbu] 1]}]
  }
  set band_flops {}
  for {set band 0} {$band < $bands} {incr band} {
    lappend band_flops [lrange $flops [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
  }
  if {$entry_height > $exit_height} {
    set band_flops [lreverse $band_flops]
  }
  set position 0
  foreach index $indices {
    lassign [dict get $chain_ports $index] entry exit
    set entry_point [scan_pin_point $entry $dbu]
    set exit_point [scan_pin_point $exit $dbu]
    set outward [scan_order_leg [lindex $band_flops $position] [lindex $entry_point 0]]
    set inward [scan_order_leg [lindex $band_flops [expr {$position + $bands / 2}]] [lindex $exit_point 0]]
    set order [concat $outward [lreverse $inward]]
    incr position

    # Estimate the chain's wire from pin to pin
    set wire 0.0
    set point $entry_point
    foreach flop [concat $order [list [list {} {*}$exit_point]]] {
      lassign $flop inst x y
      set wire [expr {$wire + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      set point [list $x $y]
    }
    dict set chains $index [list $domain $order $wire]
  }
}

# Check the balance of each domain's chains
dict for {domain indices} $domain_chains {
  set lengths {}
  foreach index $indices { lappend lengths [llength [lindex [dict get $chains $index] 1]] }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$shortest == 0 || ($longest - $shortest) > $balance_limit * $shortest} {
    utl::error FLW 958 "$domain chains range from $shortest to $longest flops"
  }
}

# Put a buffer between a scan port and its chain
# Sign-off wants a buffer at every port that switches, and the flow's port buffering ran
# before the chains existed.
set ::scan_port_buffers 0
proc scan_port_buffer {block bterm source} {
  set name "scan_port_buffer_$::scan_port_buffers"
  incr ::scan_port_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  # The net may not share the instance's name: Verilog then declares one name twice.
  set net [odb::dbNet_create $block ${name}_y]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  return $net
}

# Stitch each chain
# SI leaves the flop's own QN, where the scan replacement tied it, for the previous QN.
set tie_cells 0
foreach index $chain_indices {
  lassign [dict get $chain_ports $index] entry exit
  lassign [dict get $chains $index] domain order
  set previous [$entry getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$entry getName]]
    $entry connect $previous
  }
  set previous [scan_port_buffer $block $entry $previous]
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Move scan_out from its constant driver to the last QN
  # The RTL ties scan_out low. The tie cell and its net go when nothing else uses them.
  set old_net [$exit getNet]
  $exit disconnect
  $exit connect [scan_port_buffer $block $exit $previous]
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0} {
      odb::dbNet_destroy $old_net
      foreach driver $drivers {
        if {[regexp {^TIE} [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
          incr tie_cells
        }
      }
    }
  }
}
utl::info FLW 959 "Removed $tie_cells tie cells from the scan outputs."
utl::info FLW 965 "Added $::scan_port_buffers scan port buffers."

# Check that no sequential cell was left out
# Plain flops and latches that the scan replacement could not swap are only counted here,
# since the floorplan check already fails on them.
set stitched [dict create]
dict for {index chain} $chains {
  foreach flop [lindex $chain 1] { dict set stitched [lindex $flop 0] 1 }
}
set unstitched 0
set others 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $stitched $inst]} continue
  if {[string match SDF* $master]} {
    incr unstitched
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr others
  }
}
if {$unstitched > 0} {
  utl::error FLW 960 "$unstitched scan flops left out of the chains"
}
if {$others > 0} {
  utl::warn FLW 963 "$others sequential cells without scan left out of the chains"
}

# Report each chain and write its order
if {[info exists ::env(SCAN_CHAINS_FILE)]} {
  set chains_file $::env(SCAN_CHAINS_FILE)
} else {
  set chains_file [file join $::env(RESULTS_DIR) scan_chains.txt]
}
set stream [open $chains_file w]
puts $stream "# chain domain length scan_in scan_out, then the flops from scan_in to scan_out"
foreach index $chain_indices {
  lassign [dict get $chain_ports $index] entry exit
  lassign [dict get $chains $index] domain order wire
  set gates {}
  set gate_changes 0
  set last_gate ""
  foreach flop $order {
    set gate [dict get $flop_gate [lindex $flop 0]]
    if {$last_gate ne "" && $gate ne $last_gate} { incr gate_changes }
    set last_gate $gate
    dict set gates $gate 1
  }
  set first [[lindex $order 0 0] getName]
  set last [[lindex $order end 0] getName]
  utl::info FLW 961 [format "chain %2d %-8s %4d flops, %4.0f um, %2d clock branches, %3d branch changes, from %s to %s" \
    $index $domain [llength $order] $wire [dict size $gates] $gate_changes $first $last]
  puts $stream "chain $index $domain [llength $order] [$entry getName] [$exit getName]"
  foreach flop $order { puts $stream "  [[lindex $flop 0] getName]" }
}
close $stream
utl::info FLW 962 "Wrote the chain order to $chains_file."
