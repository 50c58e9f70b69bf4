# Fences

set flow_dir [file dirname [info script]]
source [file join $flow_dir strip.tcl]

# Collect a fence group from a name pattern
# Flat synthesis keeps register and clock gate names only, so the seeds are the named cells
# and the logic between them is found by connectivity: working back from the seeds, every
# logic cell whose loads all lie in the group, or on ports that match port_pattern, joins it.
# A cell that also feeds the rest of the block stays free.
proc fence_members {block name_pattern port_pattern} {
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $name_pattern [$inst getName]]} { dict set members $inst 1 }
  }
  if {[dict size $members] == 0} {
    utl::error FLW 931 "no instance matches $name_pattern"
  }
  # Nets driven by a port, a register or a group member need no second look, which keeps
  # the scan enable and the clocks from being scanned once for every register.
  set settled [dict create]
  set queue [dict keys $members]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set inst [lindex $queue $next]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} continue
      set net [$input getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $settled $net]} continue
      set open 0
      foreach candidate [$net getITerms] {
        if {![$candidate isOutputSignal]} continue
        set driver [$candidate getInst]
        if {[dict exists $members $driver]} continue
        set master [$driver getMaster]
        if {[$master isBlock] || [$driver isFixed]} continue
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|TIE)} [$master getName]]} continue
        set open 1
        set exclusive 1
        foreach output [$driver getITerms] {
          if {!$exclusive} break
          if {![$output isOutputSignal]} continue
          set load_net [$output getNet]
          if {$load_net eq "NULL"} continue
          foreach bterm [$load_net getBTerms] {
            if {![string match $port_pattern [$bterm getName]]} { set exclusive 0 }
          }
          foreach load [$load_net getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
              set exclusive 0
              break
            }
          }
        }
        if {$exclusive} {
          dict set members $driver 1
          lappend queue $driver
        }
      }
      if {!$open} { dict set settled $net 1 }
    }
  }
  return [dict keys $members]
}

# Make an exclusive fence over the full core height and fill its group
# Both edges are moved inward onto the site grid, or the legalizer leaves cells across them.
proc make_fence {block name left right members} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set left_dbu [expr {[$core xMin] + int(ceil(($left * $dbu - [$core xMin]) / double($site))) * $site}]
  set right_dbu [expr {[$core xMin] + int(floor(($right * $dbu - [$core xMin]) / double($site))) * $site}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left_dbu [$core yMin] $right_dbu [$core yMax]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set fence_area [expr {double($right_dbu - $left_dbu) * [$core dy] / $dbu / $dbu}]
  utl::info FLW 932 [format "%s from %.3f to %.3f um holds %d cells, %.0f um2, %.0f%% of its %.0f um2" \
    $name [expr {$left_dbu / double($dbu)}] [expr {$right_dbu / double($dbu)}] [llength $members] \
    $area [expr {100.0 * $area / $fence_area}] $fence_area]
}

set block [ord::get_db_block]

# Fence the register file and the AXI slave into the east end
# The fence stops short of the die edge, because the port buffers that global placement adds
# join no group and must fit next to their pins.
set edge_channel 3.24
make_fence $block east_fence $east_left [expr {$core_right - $edge_channel}] \
  [fence_members $block {^u_(csr|axi)\.} axi_*]
