# Scan chain order after the clock tree

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::restitch_corners $::env(CORNERS)
set ::restitch_margin $::env(HOLD_SLACK_MARGIN)

# Sinks of a scan hop
# Repair at placement buffered a few long hops, so a hop is followed through buffers. Returns
# {kind pin} for each SI pin and scan_out port reached from the net.
proc ::restitch_sinks {start} {
  set sinks {}
  set queue [list $start]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} { lappend sinks [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks [list flop $iterm]
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
  }
  return $sinks
}

# Trace one chain from its scan_in port
# Returns the flops in order and the net on the first SI.
proc ::restitch_trace {block index limit} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net eq "NULL"} { utl::error FLW 966 "scan_in\[$index\] is not connected" }
  set flops {}
  set head ""
  while {1} {
    set sinks [::restitch_sinks $net]
    if {[llength $sinks] != 1} {
      utl::error FLW 967 "chain $index: [llength $sinks] scan sinks on [$net getName] after [llength $flops] flops"
    }
    lassign [lindex $sinks 0] kind pin
    if {$kind eq "port"} {
      if {[$pin getName] ne "scan_out\[$index\]"} {
        utl::error FLW 968 "chain $index ends at [$pin getName]"
      }
      return [list $flops $head]
    }
    if {$head eq ""} { set head [$pin getNet] }
    lappend flops [$pin getInst]
    if {[llength $flops] > $limit} { utl::error FLW 969 "chain $index runs past $limit flops" }
    set net [[[$pin getInst] findITerm QN] getNet]
    if {$net eq "NULL"} { utl::error FLW 970 "[[$pin getInst] getName]/QN is not connected" }
  }
}

# Clock nets from a register's clock net up to the port
# Returns the port, the number of inversions and the nets, leaf first.
proc ::restitch_clock_path {net} {
  set nets {}
  set inversions 0
  while {1} {
    lappend nets $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions $nets] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [llength $nets] > 64} {
      utl::error FLW 971 "clock net [$net getName] leads to no port"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { utl::error FLW 972 "clock net [$net getName] is driven by $master" }
    if {[regexp {INV} $master]} { incr inversions }
    set net [[lindex $inputs 0] getNet]
  }
}

# Arrival of a rising clock at a pin, in ps for each corner
proc ::restitch_clock_arrival {pin clock side} {
  set edges [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
  set times {}
  foreach corner $::restitch_corners {
    if {![dict exists $edges [list $clock $corner rise]]} {
      utl::error FLW 973 "no $side $clock arrival at [get_full_name $pin] at $corner"
    }
    lappend times [sta::time_sta_ui [dict get $edges [list $clock $corner rise]]]
  }
  return $times
}

# Earliest arrival of either edge at a data pin, in ps for each corner
# The corner is read from each path's tag, as ::clock_arrival::edges does.
proc ::restitch_early_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set earliest [dict create]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) } [$path tag] -> corner]} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {![dict exists $earliest $corner] || $time < [dict get $earliest $corner]} {
        dict set earliest $corner $time
      }
    }
    $paths finish
  }
  set times {}
  foreach corner $::restitch_corners {
    if {![dict exists $earliest $corner]} { utl::error FLW 974 "no arrival at [get_full_name $pin] at $corner" }
    lappend times [dict get $earliest $corner]
  }
  return $times
}

# Clock pessimism removed between two registers, for each corner
# The timer takes it at the last net their clock paths share: the spread between late and
# early arrival at that net's driver.
proc ::restitch_pessimism {leaf other} {
  if {[info exists ::restitch_shared($leaf,$other)]} { return $::restitch_shared($leaf,$other) }
  lassign $::restitch_tree($other) clock inversions above
  set spread ""
  foreach net [lindex $::restitch_tree($leaf) 2] {
    if {[lsearch -exact $above $net] < 0} continue
    set name [$net getName]
    if {![info exists ::restitch_spread($name)]} {
      set pin ""
      foreach bterm [$net getBTerms] { set pin [sta::find_pin [$bterm getName]] }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
      }
      set spread {}
      foreach early [::restitch_clock_arrival $pin $clock min] late [::restitch_clock_arrival $pin $clock max] {
        lappend spread [expr {$late - $early}]
      }
      set ::restitch_spread($name) $spread
    }
    set spread $::restitch_spread($name)
    break
  }
  if {$spread eq ""} { utl::error FLW 975 "clock nets of $leaf and $other share no tree net" }
  set ::restitch_shared($leaf,$other) $spread
  set ::restitch_shared($other,$leaf) $spread
  return $spread
}

# Cost of a hop
# A hop costs the hold cells it is estimated to need, ceil(u) + u with u its shortfall
# against the hold margin in delays of one cell, plus its wire at the wire price.
# Ids are flops, h<chain> for the scan_in side and t<chain> for scan_out.
proc ::restitch_cost {from to} {
  upvar #0 ::restitch_flop flop
  set cost [expr {$::restitch_wire_price * (abs($flop($from,x) - $flop($to,x)) + abs($flop($from,y) - $flop($to,y)))}]
  if {[string index $to 0] ne "t"} {
    if {[string index $from 0] eq "h"} {
      set spreads $::restitch_no_spread
    } else {
      set spreads [::restitch_pessimism $flop($from,leaf) $flop($to,leaf)]
    }
    set short 0.0
    foreach launch $flop($from,launch) capture $flop($to,capture) spread $spreads cell $::restitch_cell_delays {
      set short [expr {max($short, ($::restitch_margin - $launch + $capture - $spread) / $cell)}]
    }
    set cost [expr {$cost + ceil($short) + $short}]
  }
  set ::restitch_costs($from,$to) $cost
  return $cost
}

# Move short stretches of a chain to where they cost least
# Each pass tries every stretch of one to longest flops, turned or not, at every place
# within the window, and takes the cheapest move of each. Returns the order and the moves.
proc ::restitch_improve {order window longest} {
  upvar #0 ::restitch_costs cost
  set count [llength $order]
  set moves 0
  for {set length 1} {$length <= $longest} {incr length} {
    for {set first 1} {$first + $length < $count} {incr first} {
      set last [expr {$first + $length - 1}]
      set start [lindex $order $first]
      set end [lindex $order $last]
      set before [lindex $order $first-1]
      set after [lindex $order $last+1]
      foreach {from to} [list $before $start $end $after $before $after] {
        if {![info exists cost($from,$to)]} { ::restitch_cost $from $to }
      }
      set removed [expr {$cost($before,$start) + $cost($end,$after) - $cost($before,$after)}]
      set turned 0.0
      for {set i $first} {$i < $last} {incr i} {
        set from [lindex $order $i]
        set to [lindex $order $i+1]
        if {![info exists cost($from,$to)]} { ::restitch_cost $from $to }
        if {![info exists cost($to,$from)]} { ::restitch_cost $to $from }
        set turned [expr {$turned + $cost($to,$from) - $cost($from,$to)}]
      }
      set best -1e-6
      set best_place ""
      set lowest [expr {max(0, $first - $window - 1)}]
      set highest [expr {min($count - 2, $last + $window)}]
      for {set place $lowest} {$place <= $highest} {incr place} {
        if {$place >= $first - 1 && $place <= $last} continue
        set left [lindex $order $place]
        set right [lindex $order $place+1]
        foreach {from to} [list $left $right $left $start $end $right] {
          if {![info exists cost($from,$to)]} { ::restitch_cost $from $to }
        }
        set base [expr {$cost($left,$right) + $removed}]
        set gain [expr {$cost($left,$start) + $cost($end,$right) - $base}]
        if {$gain < $best} {
          set best $gain
          set best_place $place
          set best_turn 0
        }
        if {$length > 1} {
          foreach {from to} [list $left $end $start $right] {
            if {![info exists cost($from,$to)]} { ::restitch_cost $from $to }
          }
          set gain [expr {$cost($left,$end) + $cost($start,$right) + $turned - $base}]
          if {$gain < $best} {
            set best $gain
            set best_place $place
            set best_turn 1
          }
        }
      }
      if {$best_place eq ""} continue
      set stretch [lrange $order $first $last]
      if {$best_turn} { set stretch [lreverse $stretch] }
      set order [lreplace $order $first $last]
      if {$best_place > $last} { set best_place [expr {$best_place - $length}] }
      set order [linsert $order [expr {$best_place + 1}] {*}$stretch]
      incr moves
    }
  }
  return [list $order $moves]
}

# Cost change of taking one flop out of an order and putting another in its place
# The places count in the order without the flop taken out. Returns the change and the best
# place, or nothing when no place fits.
proc ::restitch_exchange {order out in places} {
  upvar #0 ::restitch_costs cost
  set before [lindex $order $out-1]
  set leaving [lindex $order $out]
  set after [lindex $order $out+1]
  foreach {from to} [list $before $after $before $leaving $leaving $after] {
    if {![info exists cost($from,$to)]} { ::restitch_cost $from $to }
  }
  set removed [expr {$cost($before,$after) - $cost($before,$leaving) - $cost($leaving,$after)}]
  set reduced [lreplace $order $out $out]
  set best ""
  foreach place $places {
    if {$place < 1 || $place >= [llength $reduced]} continue
    set left [lindex $reduced $place-1]
    set right [lindex $reduced $place]
    foreach {from to} [list $left $in $in $right $left $right] {
      if {![info exists cost($from,$to)]} { ::restitch_cost $from $to }
    }
    set added [expr {$cost($left,$in) + $cost($in,$right) - $cost($left,$right)}]
    if {$best eq "" || $added < [lindex $best 0]} { set best [list $added $place] }
  }
  if {$best eq ""} { return "" }
  return [list [expr {$removed + [lindex $best 0]}] [lindex $best 1]]
}

# Hops short of the hold margin and wire of a chain
proc ::restitch_measure {order} {
  upvar #0 ::restitch_flop flop
  set short 0
  set wire 0.0
  for {set i 1} {$i < [llength $order]} {incr i} {
    set from [lindex $order $i-1]
    set to [lindex $order $i]
    set wire [expr {$wire + abs($flop($from,x) - $flop($to,x)) + abs($flop($from,y) - $flop($to,y))}]
    if {[string index $to 0] eq "t"} continue
    set spreads [expr {[string index $from 0] eq "h" ? $::restitch_no_spread : [::restitch_pessimism $flop($from,leaf) $flop($to,leaf)]}]
    foreach launch $flop($from,launch) capture $flop($to,capture) spread $spreads {
      if {$launch - $capture + $spread < $::restitch_margin} {
        incr short
        break
      }
    }
  }
  return [list $short $wire]
}

# Trace every chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chain_indices {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend chain_indices $index }
}
set chain_indices [lsort -integer $chain_indices]
if {![llength $chain_indices]} { utl::error FLW 976 "no scan_in ports found" }
set old_order [dict create]
set head_nets [dict create]
set chained [dict create]
foreach index $chain_indices {
  lassign [::restitch_trace $block $index $scan_flops] flops head
  if {![llength $flops]} { utl::error FLW 977 "chain $index holds no flops" }
  foreach inst $flops {
    if {[dict exists $chained $inst]} {
      utl::error FLW 978 "[$inst getName] is in chains [dict get $chained $inst] and $index"
    }
    dict set chained $inst $index
  }
  dict set old_order $index $flops
  dict set head_nets $index $head
}
if {[dict size $chained] != $scan_flops} {
  utl::error FLW 979 "the chains hold [dict size $chained] of $scan_flops scan flops"
}

# Find each flop's clock domain and tree path
# A chain has to stay on one clock, reached without inversion, since its hops have no
# lockup latch. Exchanges below stay within a clock too.
array unset ::restitch_flop
array unset ::restitch_tree
array unset ::restitch_shared
array unset ::restitch_spread
set domains [dict create]
set ids [dict create]
set id 0
dict for {index flops} $old_order {
  set chain_ids {}
  foreach inst $flops {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} { utl::error FLW 980 "scan flop [$inst getName] has no clock" }
    set leaf [$clock_net getName]
    if {![info exists ::restitch_tree($leaf)]} {
      set ::restitch_tree($leaf) [::restitch_clock_path $clock_net]
      set port [lindex $::restitch_tree($leaf) 0]
      if {[llength [get_clocks -quiet $port]] != 1} { utl::error FLW 981 "$port reaches $leaf but is no clock" }
    }
    lassign $::restitch_tree($leaf) port inversions
    if {$inversions % 2} { utl::error FLW 982 "scan flop [$inst getName] is clocked through $inversions inversions" }
    if {![dict exists $domains $index]} { dict set domains $index $port }
    if {[dict get $domains $index] ne $port} {
      utl::error FLW 983 "chain $index holds flops of [dict get $domains $index] and $port ([$inst getName])"
    }
    set box [$inst getBBox]
    set ::restitch_flop($id,inst) $inst
    set ::restitch_flop($id,leaf) $leaf
    set ::restitch_flop($id,chain) $index
    set ::restitch_flop($id,x) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set ::restitch_flop($id,y) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict set ids $inst $id
    lappend chain_ids $id
    incr id
  }
  dict set old_order $index $chain_ids
}
utl::info FLW 984 "Traced [llength $chain_indices] scan chains, $scan_flops flops on [array size ::restitch_tree] clock nets."

# Read the launch and capture times of each flop
# A hop from p to j has hold slack launch(p) - capture(j) + pessimism(p, j) at each corner.
# Launch is the early arrival at p/QN. Capture is the required time at j/SI with the current
# hop's pessimism added back, which leaves the late clock, hold time and uncertainty. The
# scan_in side launches at the arrival on the first SI, with no pessimism.
set ::restitch_no_spread [lrepeat [llength $::restitch_corners] 0.0]
sta::worst_slack_cmd max
set scan_inputs {}
set input_ids [dict create]
dict for {inst id} $ids {
  set pin [get_pins "[$inst getName]/SI"]
  lappend scan_inputs $pin
  dict set input_ids [get_full_name $pin] $id
  set ::restitch_flop($id,launch) [::restitch_early_arrival [get_pins "[$inst getName]/QN"]]
  set ::restitch_flop($id,capture) {}
}
set previous [dict create]
dict for {index chain_ids} $old_order {
  set from h$index
  set ::restitch_flop($from,launch) {}
  foreach id $chain_ids {
    dict set previous $id $from
    set from $id
  }
}
foreach corner $::restitch_corners {
  set position [lsearch -exact $::restitch_corners $corner]
  set found 0
  foreach path [find_timing_paths -path_delay min -scenes $corner -to $scan_inputs \
                  -group_path_count [llength $scan_inputs] -endpoint_path_count 1] {
    set name [get_full_name [$path pin]]
    if {![dict exists $input_ids $name]} continue
    set id [dict get $input_ids $name]
    set from [dict get $previous $id]
    set required [sta::time_sta_ui [$path data_required_time]]
    if {[string index $from 0] eq "h"} {
      lappend ::restitch_flop($from,launch) [sta::time_sta_ui [$path data_arrival_time]]
      set spread 0.0
    } else {
      set spread [lindex [::restitch_pessimism $::restitch_flop($from,leaf) $::restitch_flop($id,leaf)] $position]
    }
    lappend ::restitch_flop($id,capture) [expr {$required + $spread}]
    incr found
  }
  if {$found != $scan_flops} { utl::error FLW 985 "found hold paths to $found of $scan_flops SI pins at $corner" }
}

# Price the hops
# A hold cell is priced at 4 um of scan wire. On run 12's tree a price of 2 um took 11% more
# wire and left 37% fewer endpoints failing hold, 4 um took 27% and 47%, and 6.7 um 40% and
# 52%. The cell delays are those of HB4xp67 at a light load, the cell that the repair uses.
set ::restitch_wire_price 0.25
set cell_delays [dict create slow 70.0 fast 35.0]
set ::restitch_cell_delays {}
foreach corner $::restitch_corners {
  if {![dict exists $cell_delays $corner]} { utl::error FLW 986 "no hold cell delay for corner $corner" }
  lappend ::restitch_cell_delays [dict get $cell_delays $corner]
}
array unset ::restitch_costs

# Add the scan ports to each chain's order
set orders [dict create]
set before [dict create]
foreach index $chain_indices {
  foreach {side name} [list h "scan_in\[$index\]" t "scan_out\[$index\]"] {
    set box [[$block findBTerm $name] getBBox]
    set ::restitch_flop($side$index,x) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set ::restitch_flop($side$index,y) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set order [list h$index {*}[dict get $old_order $index] t$index]
  dict set orders $index $order
  dict set before $index [::restitch_measure $order]
}

# Exchange flops between the chains of a clock
# A hop within a leaf net passes hold, and most hops into one fail it, so a leaf net should
# lie in as few chains as possible. Each flop is offered to every chain of its clock that
# holds at least as many of its leaf net, in exchange for a flop of that chain within reach,
# and the exchange that lowers the cost most is taken. Chain lengths stay as they are.
set reach 8.0
set leaf_members [dict create]
for {set id 0} {$id < $scan_flops} {incr id} {
  dict lappend leaf_members $::restitch_flop($id,leaf) $id
}
set exchanges 0
for {set round 0} {$round < 3} {incr round} {
  set round_exchanges 0
  dict for {leaf members} $leaf_members {
    foreach id $members {
      set counts [dict create]
      foreach member $members { dict incr counts $::restitch_flop($member,chain) }
      if {[dict size $counts] < 2} break
      set own $::restitch_flop($id,chain)
      set own_order [dict get $orders $own]
      set out [lsearch -exact $own_order $id]
      set best ""
      dict for {other count} $counts {
        if {$other == $own || $count < [dict get $counts $own]} continue
        if {[dict get $domains $other] ne [dict get $domains $own]} continue
        set other_order [dict get $orders $other]
        set place 0
        foreach partner $other_order {
          incr place
          if {![string is integer $partner] || $::restitch_flop($partner,leaf) eq $leaf} continue
          if {abs($::restitch_flop($partner,x) - $::restitch_flop($id,x)) + abs($::restitch_flop($partner,y) - $::restitch_flop($id,y)) > $reach} continue
          set partner_out [expr {$place - 1}]
          set places {}
          foreach member $members {
            if {$::restitch_flop($member,chain) != $other} continue
            set at [lsearch -exact $other_order $member]
            if {$at > $partner_out} { incr at -1 }
            lappend places $at [expr {$at + 1}]
          }
          set into_other [::restitch_exchange $other_order $partner_out $id $places]
          set places [list $out]
          foreach member [dict get $leaf_members $::restitch_flop($partner,leaf)] {
            if {$::restitch_flop($member,chain) != $own} continue
            set at [lsearch -exact $own_order $member]
            if {$at > $out} { incr at -1 }
            lappend places $at [expr {$at + 1}]
          }
          set into_own [::restitch_exchange $own_order $out $partner $places]
          if {$into_other eq "" || $into_own eq ""} continue
          set change [expr {[lindex $into_other 0] + [lindex $into_own 0]}]
          if {$change < -1e-6 && ($best eq "" || $change < [lindex $best 0])} {
            set best [list $change $other $partner $partner_out [lindex $into_other 1] [lindex $into_own 1]]
          }
        }
      }
      if {$best eq ""} continue
      lassign $best change other partner partner_out other_place own_place
      set own_order [linsert [lreplace $own_order $out $out] $own_place $partner]
      set other_order [linsert [lreplace [dict get $orders $other] $partner_out $partner_out] $other_place $id]
      dict set orders $own $own_order
      dict set orders $other $other_order
      set ::restitch_flop($id,chain) $other
      set ::restitch_flop($partner,chain) $own
      incr round_exchanges
    }
  }
  incr exchanges $round_exchanges
  if {!$round_exchanges} break
}
utl::info FLW 987 "Exchanged $exchanges pairs of flops between chains."

# Reorder each chain
# The window bounds how far a stretch can move along its chain, and with it the detour.
set window 20
set longest 4
set new_order [dict create]
set totals [dict create short_before 0 short_after 0 wire_before 0.0 wire_after 0.0]
foreach index $chain_indices {
  set order [dict get $orders $index]
  set moves 0
  for {set pass 0} {$pass < 8} {incr pass} {
    lassign [::restitch_improve $order $window $longest] order pass_moves
    incr moves $pass_moves
    if {!$pass_moves} break
  }
  lassign [dict get $before $index] short_before wire_before
  lassign [::restitch_measure $order] short_after wire_after
  dict set new_order $index [lrange $order 1 end-1]
  utl::info FLW 988 [format "chain %2d %-8s %4d flops, %3d moves, hops short of hold %3d -> %3d, wire %5.0f -> %5.0f um" \
    $index [dict get $domains $index] [expr {[llength $order] - 2}] $moves $short_before $short_after $wire_before $wire_after]
  dict incr totals short_before $short_before
  dict incr totals short_after $short_after
  dict set totals wire_before [expr {[dict get $totals wire_before] + $wire_before}]
  dict set totals wire_after [expr {[dict get $totals wire_after] + $wire_after}]
}
utl::info FLW 989 [format "Scan hops short of hold by the estimate: %d -> %d; scan wire %.0f -> %.0f um." \
  [dict get $totals short_before] [dict get $totals short_after] [dict get $totals wire_before] [dict get $totals wire_after]]

# Find the pin that feeds each scan_out port
# It is the input of the port's buffer, or the port itself where no buffer was put in.
set exits [dict create]
foreach index $chain_indices {
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  set exit $port
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      utl::error FLW 990 "scan_out\[$index\] is driven by [$driver getName], not by a buffer"
    }
    set exit [$driver findITerm A]
  }
  dict set exits $index $exit
}

# Connect each SI whose predecessor changed
# The nets that lose a scan load are noted, so that buffers which served only them can go.
set rewired 0
set left_nets {}
foreach index $chain_indices {
  set from h$index
  foreach id [dict get $new_order $index] {
    if {[dict get $previous $id] ne $from} {
      set scan_input [$::restitch_flop($id,inst) findITerm SI]
      lappend left_nets [[$scan_input getNet] getName]
      if {[string index $from 0] eq "h"} {
        set source [dict get $head_nets $index]
      } else {
        set source [[$::restitch_flop($from,inst) findITerm QN] getNet]
      }
      $scan_input disconnect
      $scan_input connect $source
      incr rewired
    }
    set from $id
  }
  set old_last [lindex [dict get $old_order $index] end]
  if {$from ne $old_last} {
    set exit [dict get $exits $index]
    lappend left_nets [[$exit getNet] getName]
    $exit disconnect
    $exit connect [[$::restitch_flop($from,inst) findITerm QN] getNet]
    incr rewired
  }
}

# Remove buffers left without loads
set removed 0
while {[llength $left_nets]} {
  set left_nets [lassign $left_nets name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} { lappend left_nets [$input getName] }
}
utl::info FLW 991 "Connected $rewired scan inputs anew and removed $removed scan buffers left without loads."

# Check the stitched chains against the new order
set chained [dict create]
foreach index $chain_indices {
  lassign [::restitch_trace $block $index $scan_flops] flops head
  set expected {}
  foreach id [dict get $new_order $index] { lappend expected $::restitch_flop($id,inst) }
  if {$flops ne $expected} {
    utl::error FLW 992 "chain $index traces [llength $flops] flops that differ from the new order of [llength $expected]"
  }
  if {[llength $flops] != [llength [dict get $old_order $index]]} {
    utl::error FLW 993 "chain $index changed length"
  }
  foreach inst $flops {
    if {[dict exists $chained $inst]} { utl::error FLW 994 "[$inst getName] is in chains [dict get $chained $inst] and $index" }
    dict set chained $inst $index
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {[lindex $::restitch_tree($leaf) 0] ne [dict get $domains $index]} {
      utl::error FLW 995 "chain $index reaches [$inst getName] on another clock"
    }
  }
}
if {[dict size $chained] != $scan_flops} {
  utl::error FLW 996 "the chains hold [dict size $chained] of $scan_flops scan flops"
}
estimate_parasitics -placement

# Write the new chain list
# It has the format of flow/scan_stitch.tcl's list.
set chains_file [file join $::env(RESULTS_DIR) scan_chains_cts.txt]
set stream [open $chains_file w]
puts $stream "# chain domain length scan_in scan_out, then the flops from scan_in to scan_out"
foreach index $chain_indices {
  set ids [dict get $new_order $index]
  puts $stream "chain $index [dict get $domains $index] [llength $ids] scan_in\[$index\] scan_out\[$index\]"
  foreach id $ids { puts $stream "  [$::restitch_flop($id,inst) getName]" }
}
close $stream
utl::info FLW 997 "Wrote the chain order to $chains_file."
