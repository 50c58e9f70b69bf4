# Floorplan and scan check

# Inputs
foreach name {CHECK_PLACED_DB CHECK_START_DB CHECK_SETTINGS} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set failures 0
set checks 0
proc pass {text} {
  global checks
  incr checks
  puts "pass: $text"
}
proc fail {text} {
  global checks failures
  incr checks
  incr failures
  puts "FAIL: $text"
}
proc note {text} {
  puts "note: $text"
}

# Read the flow settings
# Follow the includes of the design configuration and keep the last value of each name.
proc read_settings {path settings} {
  set directory [file dirname $path]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*include\s+\S*/(\S+)\s*$} $line -> included]} {
      set settings [read_settings [file join $directory $included] $settings]
    } elseif {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $file
  return $settings
}
set settings [read_settings $::env(CHECK_SETTINGS) {}]
puts "Settings from $::env(CHECK_SETTINGS)"

# Targets
set target_utilization 46.0
set utilization_tolerance 2.0
set aspect_low 4.5
set aspect_high 5.5
set channel_minimum 10.0
set sram_master fakeregfile_128x64
set sram_count 12
set scan_master_pattern {^SDFHx1_ASAP7_75t_(L|R|SL)$}
set sequential_pattern {^(DFF|SDF|DHL|DLL)}
set chain_count 16
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set top_signal_layer M7

# Read the databases
proc open_database {path} {
  if {![file exists $path]} {
    puts "FAIL: $path does not exist"
    exit 1
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return $database
}
set start_database [open_database $::env(CHECK_START_DB)]
set placed_database [open_database $::env(CHECK_PLACED_DB)]
puts "Start database $::env(CHECK_START_DB)"
puts "Placed database $::env(CHECK_PLACED_DB)"

# Start utilization
# Cells and SRAMs over the core, in the floorplan database before taps and repair.
set block [[$start_database getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set text [format "start utilization %.1f%% (%.0f of %.0f um2), target %.0f%% +- %.0f" \
  $utilization $cell_area $core_area $target_utilization $utilization_tolerance]
if {abs($utilization - $target_utilization) <= $utilization_tolerance} { pass $text } else { fail $text }

# Aspect ratio
set block [[$placed_database getChip] getBlock]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set aspect [expr {$core_width / $core_height}]
set text [format "core %.1f x %.1f um, aspect %.2f, allowed %.1f to %.1f" $core_width $core_height $aspect $aspect_low $aspect_high]
if {$aspect >= $aspect_low && $aspect <= $aspect_high} { pass $text } else { fail $text }

# Placed utilization, for the record
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
note [format "placed utilization %.1f%% with taps and repair cells" [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# Find the SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
set text "[llength $srams] $sram_master instances, expected $sram_count"
if {[llength $srams] == $sram_count} { pass $text } else { fail $text }

# Hard obstacles for the pin channels: other macros and hard placement blockages
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend obstacles [list [$inst getName] [$inst getBBox]] }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend obstacles [list "placement blockage" [$blockage getBBox]]
  }
}

# SRAM orientation and pin channels
# The pin edge is the edge that the SRAM's signal pins lie on. In front of it, over the full height
# of the SRAM, the channel must stay inside the core and clear of hard obstacles for 10 um.
foreach inst $srams {
  set name [$inst getName]
  set orientation [$inst getOrient]
  set box [$inst getBBox]
  if {$orientation in {R0 MY}} {
    pass "$name orientation $orientation"
  } else {
    fail "$name orientation $orientation, only R0 and MY are allowed"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  set west 0
  set east 0
  set other 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      incr west
    } elseif {[$pin xMax] == [$box xMax]} {
      incr east
    } else {
      incr other
    }
  }
  if {$west > 0 && $east == 0 && $other == 0} {
    set side west
  } elseif {$east > 0 && $west == 0 && $other == 0} {
    set side east
  } else {
    fail "$name has signal pins on more than one edge ($west west, $east east, $other elsewhere)"
    continue
  }
  if {$side eq "west"} {
    set reach [expr {[$box xMin] - [$core xMin]}]
  } else {
    set reach [expr {[$core xMax] - [$box xMax]}]
  }
  foreach obstacle $obstacles {
    lassign $obstacle obstacle_name other_box
    if {$obstacle_name eq $name} continue
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
      set reach [expr {min($reach, [$box xMin] - [$other_box xMax])}]
    } elseif {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
      set reach [expr {min($reach, [$other_box xMin] - [$box xMax])}]
    }
  }
  set channel [expr {double($reach) / $dbu}]
  set text [format "%s pin edge %s, channel %.1f um, at least %.0f" $name $side $channel $channel_minimum]
  if {$channel >= $channel_minimum} { pass $text } else { fail $text }
}

# Keep-outs, for the record
set soft 0
set partial 0
set hard 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } elseif {[$blockage getMaxDensity] > 0} {
    incr partial
  } else {
    incr hard
  }
}
note "placement blockages: $hard hard, $partial partial, $soft soft"

# East fence
# The register file and the AXI slave must be in the fence's group, the fence must lie in the
# east end, and the centre of every member must lie inside it. Centres, because cells at global
# placement are not legal yet. The legalizer holds members wholly inside.
set fence [$block findRegion east_fence]
if {$fence eq "NULL"} {
  fail "no east_fence region"
} else {
  set east_left [expr {[$core xMax] - round([dict get $settings EAST_END_WIDTH] * $dbu)}]
  set boxes [$fence getBoundaries]
  set stray {}
  foreach box $boxes {
    if {[$box xMin] < $east_left || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      lappend stray "fence box [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] not in the east end"
    }
  }
  set members 0
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    set fenced [expr {$group ne "NULL" && [$group getRegion] ne "NULL" && [[$group getRegion] getName] eq "east_fence"}]
    if {!$fenced} {
      if {[regexp {^u_(csr|axi)\.} [$inst getName]]} { lappend stray "[$inst getName] not in the fence group" }
      continue
    }
    incr members
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set inside 0
    foreach box $boxes {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set inside 1 }
    }
    if {!$inside} { lappend stray "[$inst getName] outside the fence" }
  }
  set text "east fence holds $members cells"
  if {$members > 0 && [llength $stray] == 0} { pass $text } else { fail "$text, [llength $stray] misses: [lrange $stray 0 4]" }
}

# Pin sides
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set rules {
  {link_* south}
  {xbar_* north}
  {bcast_* north}
  {axi_* east}
  {clk_* east}
  {rst_* east}
  {scan_* east}
}
set misplaced {}
set counts [dict create south 0 north 0 east 0 west 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach rule $rules {
    if {[string match [lindex $rule 0] $name]} {
      set expected [lindex $rule 1]
      break
    }
  }
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[$shape yMin] == [$die yMin]} { lappend sides south }
      if {[$shape yMax] == [$die yMax]} { lappend sides north }
      if {[$shape xMin] == [$die xMin]} { lappend sides west }
      if {[$shape xMax] == [$die xMax]} { lappend sides east }
    }
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] != 1} {
    lappend misplaced "$name on [expr {[llength $sides] ? $sides : {no edge}}]"
    continue
  }
  dict incr counts $sides
  if {$expected eq ""} {
    lappend misplaced "$name has no side rule"
  } elseif {$sides ne $expected} {
    lappend misplaced "$name on $sides, expected $expected"
  }
}
set text "pin sides: [dict get $counts south] south, [dict get $counts north] north, [dict get $counts east] east, [dict get $counts west] west"
if {[llength $misplaced] == 0 && [dict get $counts west] == 0} {
  pass $text
} else {
  fail "$text; [llength $misplaced] misplaced: [lrange $misplaced 0 9]"
}

# Routing layers in the settings
set top_index [lsearch $layer_order $top_signal_layer]
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER} {
  if {![dict exists $settings $key]} {
    if {$key eq "MAX_ROUTING_LAYER"} { fail "settings do not name $key" }
    continue
  }
  set layer [dict get $settings $key]
  set index [lsearch $layer_order $layer]
  set text "setting $key = $layer, signals on M1 to $top_signal_layer"
  if {$index >= 0 && $index <= $top_index} { pass $text } else { fail $text }
}

# Routing layers in the database
set high_shapes {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[lsearch $layer_order $layer] > $top_index} { lappend high_shapes "pin [$bterm getName] on $layer" }
      if {$supply && $layer ne $top_signal_layer} { lappend high_shapes "supply pin [$bterm getName] on $layer, not $top_signal_layer" }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {[lsearch $layer_order $layer] > $top_index} { lappend high_shapes "[$net getName] strap on $layer" }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set layer [[$shape getTechLayer] getName]
      if {[lsearch $layer_order $layer] > $top_index} { lappend high_shapes "[$net getName] routed on $layer" }
    }
  }
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set shapes 0
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] { incr shapes [llength [$bpin getBoxes]] }
  }
  if {$shapes == 0} { lappend high_shapes "no $supply pin" }
}
set text "pins, straps and wires on $top_signal_layer or below, supply pins on $top_signal_layer"
if {[llength $high_shapes] == 0} { pass $text } else { fail "$text: [llength $high_shapes] misses, [lrange $high_shapes 0 4]" }

# Scan flops
# Every sequential cell must be SDFHx1 with SE driven from scan_en through buffers only.
# The driver of a net, through buffers: a port, a register output or another cell.
# Results are kept for each net, since every scan enable shares a few buffered nets.
set ::driver_cache [dict create]
proc driver_through_buffers {net} {
  if {$net eq "NULL"} { return "no driver" }
  if {![dict exists $::driver_cache $net]} {
    dict set ::driver_cache $net [trace_driver $net]
  }
  return [dict get $::driver_cache $net]
}
proc trace_driver {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "no driver" }
    set master [[$driver getInst] getMaster]
    if {[regexp $::sequential_pattern [$master getName]]} { return "[[$driver getInst] getName] [[$driver getMTerm] getName]" }
    if {![regexp {^BUF} [$master getName]]} { return "[[$driver getInst] getName] ([$master getName])" }
    set net "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return "no driver"
}
set flops 0
set plain {}
set enables {}
set self_looped 0
set stitched 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp $sequential_pattern $name]} continue
  incr flops
  if {![regexp $scan_master_pattern $name]} {
    lappend plain "[$inst getName] ($name)"
    continue
  }
  set source [driver_through_buffers [[$inst findITerm SE] getNet]]
  if {$source ne "port scan_en"} { lappend enables "[$inst getName] SE from $source" }
  set si_source [driver_through_buffers [[$inst findITerm SI] getNet]]
  if {$si_source eq "[$inst getName] QN"} {
    incr self_looped
  } else {
    incr stitched
  }
}
set text "$flops sequential cells, [llength $plain] not SDFHx1"
if {$flops > 0 && [llength $plain] == 0} { pass $text } else { fail "$text: [lrange $plain 0 9]" }
set text "scan enable reaches [expr {$flops - [llength $plain] - [llength $enables]}] scan flops from scan_en"
if {[llength $enables] == 0} { pass $text } else { fail "$text, [llength $enables] do not: [lrange $enables 0 4]" }

# Scan chains
# Until stitching, every SI is tied to its own QN. Once stitched, there must be 16 chains from
# scan_in to scan_out that pass every scan flop exactly once.
if {$stitched == 0} {
  note "scan chains not stitched yet: all $self_looped SI pins tied to their own QN, chain count not judged"
} else {
  set visited [dict create]
  set chains 0
  set broken {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $out_port eq "NULL"} {
      lappend broken "chain $chain has no port"
      continue
    }
    set net [$port getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= $flops} {
      if {[llength [$net getBTerms]] > 0 && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$chain\]"] >= 0} {
        set ended 1
        break
      }
      set next "NULL"
      set buffered "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [regexp $scan_master_pattern [[$inst getMaster] getName]]} {
          set next $inst
        } elseif {[regexp {^BUF} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { set buffered [$output getNet] }
          }
        }
      }
      if {$next eq "NULL" && $buffered ne "NULL"} {
        set net $buffered
        continue
      }
      if {$next eq "NULL"} break
      if {[dict exists $visited [$next getName]]} {
        lappend broken "chain $chain passes [$next getName] twice"
        break
      }
      dict set visited [$next getName] $chain
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {$ended} {
      incr chains
      note "chain $chain: $length flops"
    } else {
      lappend broken "chain $chain does not reach scan_out\[$chain\] after $length flops"
    }
  }
  set text "$chains scan chains of $chain_count, [dict size $visited] of [expr {$flops - [llength $plain]}] scan flops on them"
  if {$chains == $chain_count && [llength $broken] == 0 && [dict size $visited] == $flops - [llength $plain]} {
    pass $text
  } else {
    fail "$text: [lrange $broken 0 4]"
  }
}

# Verdict
puts "$checks checks, $failures failed"
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
