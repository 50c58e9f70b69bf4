# Wraparound ECO on the routed database

# Check the inputs
foreach name {WRAP_IN_DB WRAP_PLAN WRAP_CHAINS_IN WRAP_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "wrap eco: $name is not set" }
}
set route [expr {![info exists ::env(WRAP_ROUTE)] || $::env(WRAP_ROUTE)}]

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WRAP_IN_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Index the registers by name
# A register's instance is named after its output with a suffix from synthesis ($_DFF_P_ and
# the like), with its brackets escaped. The plan names it plainly and without the suffix.
set registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} { continue }
  set name [$inst getName]
  dict set registers [string map {\\[ [ \\] ]} [regsub {\$.*$} $name {}]] $inst
}
proc register {name} {
  global registers
  if {![dict exists $registers $name]} { error "wrap eco: no register $name" }
  return [dict get $registers $name]
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "wrap eco: [$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "wrap eco: [$inst getName]/$pin is not connected" }
  return $net
}

# Resolve a net key of the plan
# The D nets are read once, before any D pin is moved.
set old_d [dict create]
set touched_nets [dict create]
proc key_net {key} {
  global block old_d
  lassign $key kind name
  switch $kind {
    qn { return [pin_net [register $name] QN] }
    d {
      if {![dict exists $old_d $name]} { dict set old_d $name [pin_net [register $name] D] }
      return [dict get $old_d $name]
    }
    net - named {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "wrap eco: no net $name" }
      return $net
    }
    new {
      set net [$block findNet wrap_eco_$name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block wrap_eco_$name] }
      return $net
    }
    default { error "wrap eco: unknown key $key" }
  }
}
proc note_net {net} {
  global touched_nets
  dict set touched_nets [$net getName] $net
}

# Add one cell of the mapped logic
set added {}
proc eco_cell {name master_name args} {
  global block db added
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "wrap eco: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { error "wrap eco: cannot create $name" }
  foreach connection $args {
    lassign $connection pin key
    set net [key_net $key]
    [$inst findITerm $pin] connect $net
    note_net $net
  }
  lappend added $inst
}

# Add a tap: a buffer or inverter on an existing net, placed beside that net's driver
# The patch's pins then load the tap, and the existing net gains one pin.
set anchored {}
proc eco_tap {name master_name source_key output_key} {
  global block db added anchored
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "wrap eco: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { error "wrap eco: cannot create $name" }
  set source [key_net $source_key]
  set output [key_net $output_key]
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $output
  note_net $source
  note_net $output
  set driver ""
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { error "wrap eco: [$source getName] has no driver for tap $name" }
  lassign [$driver getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
  lappend anchored $inst
}

# Read the scan chains
set chains {}
set chain_file [open $::env(WRAP_CHAINS_IN)]
set chain_lines [split [read $chain_file] "\n"]
close $chain_file

# Add a register after a neighbour of its group
# It takes the neighbour's master, clock net and scan enable, and joins the neighbour's chain
# right after it: the successor's scan input net feeds the new register, and the new QN
# feeds the successor.
set new_registers {}
proc eco_flop {name neighbour_name data_key output_key} {
  global block added chain_lines new_registers
  set neighbour [register $neighbour_name]
  set name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $block [$neighbour getMaster] $name]
  if {$inst eq "NULL"} { error "wrap eco: cannot create $name" }
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [pin_net $neighbour $pin]
  }
  set data [key_net $data_key]
  set output [key_net $output_key]
  [$inst findITerm D] connect $data
  [$inst findITerm QN] connect $output
  note_net $data
  note_net $output

  # find the successor in the chain list
  set full [$neighbour getName]
  set index [lsearch -exact $chain_lines "  $full"]
  if {$index < 0} { error "wrap eco: $full is in no scan chain" }
  set successor_line [string trim [lindex $chain_lines [expr {$index + 1}]]]
  if {$successor_line eq "" || [string match "chain *" $successor_line]} {
    error "wrap eco: $full ends its chain"
  }
  set successor [$block findInst $successor_line]
  if {$successor eq "NULL"} { error "wrap eco: chain successor $successor_line not found" }
  set scan_net [pin_net $successor SI]
  [$inst findITerm SI] connect $scan_net
  [$successor findITerm SI] disconnect
  [$successor findITerm SI] connect $output
  note_net $scan_net
  set chain_lines [linsert $chain_lines [expr {$index + 1}] "  $name"]

  # count the register in its chain's header
  for {set header $index} {$header >= 0} {incr header -1} {
    if {[string match "chain *" [lindex $chain_lines $header]]} { break }
  }
  if {$header < 0} { error "wrap eco: no chain header above $full" }
  set fields [lindex $chain_lines $header]
  lset fields 3 [expr {[lindex $fields 3] + 1}]
  lset chain_lines $header [join $fields " "]
  lappend added $inst
  lappend new_registers $inst

  # stand beside the neighbour, on its leaf clock net
  lassign [$neighbour getLocation] x y
  $inst setLocation $x $y
  $inst setOrient [$neighbour getOrient]
  $inst setPlacementStatus PLACED
  puts "wrap eco: register $name after $full, clock [[pin_net $inst CLK] getName]"
}

# Drive a register's D pin from a new net
proc eco_drive_d {register_name key} {
  set inst [register $register_name]
  key_net [list d $register_name]
  set iterm [$inst findITerm D]
  note_net [$iterm getNet]
  $iterm disconnect
  set net [key_net $key]
  $iterm connect $net
  note_net $net
}

# Move every load of a net to a new net
# The scan chain and the patch's own cells keep the old value.
proc move_loads {old new} {
  set moved 0
  foreach iterm [$old getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal]} { continue }
    if {[string match wrap_eco_* [$load getName]]} { continue }
    if {[[$iterm getMTerm] getName] eq "SI"} { continue }
    if {![$iterm isInputSignal]} { error "wrap eco: [$load getName] drives [$old getName]" }

    # a buffer that also feeds a scan input would carry the new value into the chain
    if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
      foreach out [$load getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} { continue }
        foreach next [[$out getNet] getITerms] {
          if {[[$next getMTerm] getName] eq "SI"} { error "wrap eco: [$load getName] on [$old getName] feeds a scan input" }
        }
      }
    }
    $iterm disconnect
    $iterm connect $new
    incr moved
  }
  if {[llength [$old getBTerms]]} { error "wrap eco: [$old getName] reaches a port" }
  note_net $old
  note_net $new
  puts "wrap eco: $moved loads of [$old getName] moved to [$new getName]"
}

proc eco_replace_qn {register_name key} {
  move_loads [pin_net [register $register_name] QN] [key_net $key]
}

proc eco_move_loads {net_name key} {
  move_loads [key_net [list net $net_name]] [key_net $key]
}

# Take the flow's hold delay cells off an input pin's path
# The walk follows the pin's net through single-load buffers and removes each delay cell
# (HB*) on it, so that its loads join the net ahead of it.
proc eco_bypass_delay_cells {port_name} {
  global block
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} { error "wrap eco: no port $port_name" }
  set net [$bterm getNet]
  set removed 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { break }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match HB* $master]} {
      set out [pin_net $inst Y]
      if {[llength [$out getBTerms]]} { error "wrap eco: [$inst getName] drives a port" }
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
    } elseif {[string match BUF* $master]} {
      note_net $net
      set net [pin_net $inst Y]
    } else {
      break
    }
  }
  note_net $net
  puts "wrap eco: $removed delay cells taken off $port_name"
}

# Carry out the plan
# The fillers leave no free site, so they go in either mode.
remove_fillers
if {$route} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -start_incremental
}
source $::env(WRAP_PLAN)
puts "wrap eco: [llength $added] cells added, [dict size $touched_nets] nets touched"

# Place each new cell at the middle of the cells it connects
# Two passes, so that cells of the patch that only meet each other move toward their loads.
proc place_added {} {
  global added new_registers anchored
  foreach pass {1 2} {
    foreach inst $added {
      if {$inst in $new_registers || $inst in $anchored} { continue }
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
        if {[llength [$net getITerms]] > 24} { continue }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst || ![$cell isPlaced]} { continue }
          lassign [$cell getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {![llength $xs]} { continue }
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
place_added

# Split the loads of the merged raw direction bit
# The merged bit drives the next lookahead of slice 0's 24 staging entries and the raw
# decoder's 10 former loads. On one net from its AO21x2 (34 loads, 30 fF, 132 ps of slew at
# SS) it was the worst path of revision 1.1 in run 31: 61.5 ps at the driver and 110.9 ps at
# the next cell, -6.9 ps after two closing rounds. The loads are cut in halves along the
# longer side of their box until each group has at most the given number, and each group
# takes a buffer at its middle on a net of its own.
proc split_groups {loads most} {
  if {[llength $loads] <= $most} { return [list $loads] }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $most] \
    [split_groups [lrange $sorted $half end] $most]]
}
proc split_loads {key most master_name} {
  global block db added
  set net [key_net $key]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "wrap eco: no master $master_name" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    if {![$iterm isInputSignal]} { error "wrap eco: [[$iterm getInst] getName] is neither load nor driver of [$net getName]" }
    set cell [$iterm getInst]
    if {![$cell isPlaced]} { error "wrap eco: [$cell getName] on [$net getName] is not placed" }
    lassign [$cell getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  if {[llength [$net getBTerms]]} { error "wrap eco: [$net getName] reaches a port" }
  set groups [split_groups $loads $most]
  set index 0
  foreach group $groups {
    # The buffer and its net take different names: a net named as an instance reads its
    # SPEF nodes (NET:N) as that instance's pins, and the extraction finds them open.
    set name "[$net getName]_split$index"
    set buffer [odb::dbInst_create $block $master "[$net getName]_buffer$index"]
    set branch [odb::dbNet_create $block $name]
    if {$buffer eq "NULL" || $branch eq "NULL"} { error "wrap eco: cannot create $name" }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    set xs {}
    set ys {}
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $branch
      lappend xs $x
      lappend ys $y
    }
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    note_net $branch
    incr index
  }
  note_net $net
  puts "wrap eco: [llength $loads] loads of [$net getName] split into [llength $groups] groups of at most $most, each behind a $master_name"
}
split_loads {net wrap_eco_raw_direction_new} 9 BUFx4_ASAP7_75t_SL

# Legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A site on each side keeps the neighbours' pins reachable for the router.
set padded {}
foreach inst $added { lappend padded [get_cells [$inst getName]] }
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Route the touched nets
# Pins that stopped the router with DRT-1231 in earlier runs of this patch have their nets
# routed again from the start, which spares a second full route.
if {$route} {
  if {[info exists ::env(WRAP_REROUTE_PINS)]} {
    foreach pin_name $::env(WRAP_REROUTE_PINS) {
      set slash [string last / $pin_name]
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]]
      if {$inst eq "NULL"} { error "wrap eco: no instance for $pin_name in WRAP_REROUTE_PINS" }
      set net [pin_net $inst [string range $pin_name [expr {$slash + 1}] end]]
      note_net $net
      puts "wrap eco: [$net getName] at $pin_name routed again"
    }
  }
  foreach net [dict values $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  set_thread_count $threads

  # Route again after a pin without access point
  # The router can stop with DRT-1231 on a pin of an untouched net beside the patch. Its
  # error names only the code, so the router's lines are written to a file and read back;
  # each named pin's net has its wires destroyed and is routed again, at most three times.
  set route_log $::env(WRAP_OUT)/wrap_route.log
  for {set attempt 1} {1} {incr attempt} {
    utl::redirectFileBegin $route_log
    set failed [catch {detailed_route -output_drc $::env(WRAP_OUT)/wrap_route_drc.rpt -verbose 1} message]
    utl::redirectFileEnd
    set log_file [open $route_log]
    set lines [read $log_file]
    close $log_file
    puts -nonewline $lines
    if {!$failed} { break }
    set pins [regexp -all -inline {Pin (\S+)/(\w+) does not have access point} $lines]
    if {$attempt > 3 || ![llength $pins]} { error "wrap eco: detailed route failed: $message" }
    global_route -start_incremental
    foreach {all inst_name pin_name} $pins {
      set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
      puts "wrap eco: attempt $attempt stopped at $inst_name/$pin_name, net [$net getName] routed again"
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      note_net $net
    }
    global_route -end_incremental
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# List the endpoints that the patch reaches
# The closing rounds repair hold with the flow's margin only at these register inputs.
set seen [dict create]
set frontier $added
set endpoints [dict create]
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal]} { continue }
        if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} {
          dict set endpoints "[$cell getName]/[[$load getMTerm] getName]" 1
        } elseif {![dict exists $seen [$cell getName]]} {
          dict set seen [$cell getName] 1
          lappend next $cell
        }
      }
    }
  }
  set frontier $next
}
set endpoint_file [open $::env(WRAP_OUT)/patch_endpoints.txt w]
puts $endpoint_file [join [lsort [dict keys $endpoints]] "\n"]
close $endpoint_file
puts "wrap eco: [dict size $endpoints] register and macro inputs reached through [dict size $seen] cells"

# Write the revision and its scan chains
write_db $::env(WRAP_OUT)/6_final.odb
set chain_out [open $::env(WRAP_OUT)/scan_chains_cts.txt w]
puts -nonewline $chain_out [join $chain_lines "\n"]
close $chain_out
if {$route} {
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $::env(WRAP_OUT)/6_final.def
}
write_verilog $::env(WRAP_OUT)/6_final.v -remove_cells [find_physical_only_masters]
puts "wrap eco: wrote $::env(WRAP_OUT)/6_final.odb"
