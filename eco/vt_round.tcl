# Timing ECO round by threshold voltage

# Check the inputs
foreach name {ECO_IN_DB ECO_SPEF ECO_OUT ECO_ROUND CORE_PERIOD_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "eco round: $name is not set" }
}
foreach corner {SS FF} {
  if {![file exists $::env(ECO_SPEF)/$corner.spef]} { error "eco round: no $corner.spef in $::env(ECO_SPEF)" }
}
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

# Read the routed database with the sign-off parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF)/SS.spef
read_spef -corner fast $::env(ECO_SPEF)/FF.spef

# Read the constraints at the ECO period
# The flow constraints leave scan_en free, so the shift paths' hold is judged here too.
set ::clock_tree_built 1
source $::env(FLOW_PROJECT_ROOT)/flow/torus_ingress_flow.sdc
puts "eco round $::env(ECO_ROUND): core period $::env(CORE_PERIOD_PS) ps"

# Report the timing before
proc worst_hold {scene} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
# Setup WNS and TNS come from the paths that the round's passes read. The timer's own worst
# and total slack went stale after a hold swap in run 23's closing round (-1549.5 ps with no
# failing endpoint, while every path read +10.3 ps), so the report no longer uses them.
proc eco_report {label} {
  set setup 1e9
  foreach path [find_timing_paths -path_delay max -group_path_count 1] {
    set setup [expr {min($setup, [get_property $path slack])}]
  }
  set failing [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set tns 0.0
  foreach path $failing { set tns [expr {$tns + [get_property $path slack]}] }
  puts [format "eco round: %s setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints, hold SS %.1f ps, FF %.1f ps" \
    $label $setup $tns [llength $failing] [worst_hold slow] [worst_hold fast]]
}
eco_report before

# Note each cell's master
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# Keep the clock tree
# Every cell on a clock net is left as it stands, since the ECO keeps the tree.
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { dict set clock_nets [$net getName] 1 }
}
set kept {}
foreach name [dict keys $clock_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco round: clock net $name is not in the database" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      [$iterm getInst] setDoNotTouch 1
      lappend kept [$iterm getInst]
    }
  }
}
puts "eco round: [llength $kept] cells on [dict size $clock_nets] clock nets kept"

# Swap threshold voltages on the setup paths
# Every combinational cell on the worst path to each failing endpoint goes to SLVT, pass by
# pass, until no endpoint fails or no cell is left to swap. A cell of another threshold
# voltage has the same footprint and pins, so no wire moves. The resizer's own swap move
# took minutes a cell on this block, so the swaps are made here in bulk. With ECO_REGISTERS
# set, the launching registers are swapped too. Swapping calls the
# global router, which therefore has to be started, although nothing is routed again.
proc swap_master {name from_list to} {
  foreach from $from_list {
    if {[string match "*_ASAP7_75t$from" $name]} {
      set cell [get_lib_cells -quiet [regsub "_ASAP7_75t$from\$" $name "_ASAP7_75t$to"]]
      if {[llength $cell]} { return [lindex $cell 0] }
    }
  }
  return ""
}
proc swappable {pin {registers 0}} {
  if {[get_property $pin direction] ne "output"} { return "" }
  set inst [get_cells -of_objects $pin]
  set db_inst [sta::sta_to_db_inst $inst]
  if {$db_inst eq "NULL" || [$db_inst isDoNotTouch]} { return "" }
  set master [$db_inst getMaster]
  if {[$master isBlock] || ([$master isSequential] && !$registers)} { return "" }
  return $inst
}
global_route -start_incremental
set registers [expr {[info exists ::env(ECO_REGISTERS)] && $::env(ECO_REGISTERS)}]
set max_passes [expr {[info exists ::env(ECO_SETUP_PASSES)] ? $::env(ECO_SETUP_PASSES) : 10}]
set sped 0
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $paths]} { break }
  set targets [dict create]
  foreach path $paths {
    foreach pin [[$path path] pins] {
      set inst [swappable $pin $registers]
      if {$inst eq ""} { continue }
      set target [swap_master [get_property $inst ref_name] {_R _L} _SL]
      if {$target ne ""} { dict set targets [get_full_name $inst] [list $inst $target] }
    }
  }
  if {![dict size $targets]} { break }
  dict for {name swap} $targets { replace_cell {*}$swap }
  incr sped [dict size $targets]
  eco_report "setup pass $pass, [llength $paths] endpoints under the margin, [dict size $targets] cells to SLVT"
}

# Swap the drivers of slew misses
# With ECO_SLEW set, each net whose pins break the maximum transition at SS has its driver
# swapped to SLVT, which drives harder in the same footprint. Run 27's sign-off found two
# such pins on one of the patch's nets, which the setup passes do not look at.
if {[info exists ::env(ECO_SLEW)] && $::env(ECO_SLEW)} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes slow
    set report [sta::redirect_string_end]
    set drivers [dict create]
    foreach line [split $report "\n"] {
      if {![regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line all pin_name]} { continue }
      set pin [sta::find_pin $pin_name]
      if {$pin eq "NULL" || $pin eq ""} { error "eco round: slew miss on $pin_name, which the timer cannot find" }
      set net [get_nets -quiet -of_objects $pin]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [swappable $driver]
        if {$inst eq ""} { continue }
        set target [swap_master [get_property $inst ref_name] {_R _L} _SL]
        if {$target ne ""} { dict set drivers [get_full_name $inst] [list $inst $target] }
      }
    }
    if {![dict size $drivers]} { break }
    dict for {name swap} $drivers { replace_cell {*}$swap }
    incr sped [dict size $drivers]
    puts "eco round: slew pass $pass, [dict size $drivers] drivers to SLVT: [join [dict keys $drivers] {, }]"
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes slow
  set report [sta::redirect_string_end]
  puts "eco round: slew misses left at SS:\n[string trim $report]"
}

# Slow the hold paths
# A hold miss at FF gets its cells swapped to a slower threshold voltage, one step at a
# time, where the cell's setup slack at SS stays above the margin. The launching register
# counts too, since a scan hop often has no other cell.
proc slow_hold_paths {margin scope} {
  global setup_margin
  set slowed 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    # Collect the cells first
    # A swap changes the netlist, and the timer then frees the path objects that a search
    # returned, so no path is read after a swap. Run 30's closing round of revision 1.1
    # crashed reading one.
    set paths [find_timing_paths -path_delay min -scenes fast -slack_max $margin -group_path_count 10000 -endpoint_path_count 1 {*}$scope]
    set endpoints [llength $paths]
    if {!$endpoints} { break }
    set candidates [dict create]
    foreach path $paths {
      foreach pin [[$path path] pins] {
        set inst [swappable $pin 1]
        if {$inst eq ""} { continue }
        set master [get_property $inst ref_name]
        set target [swap_master $master _SL _L]
        if {$target eq ""} { set target [swap_master $master _L _R] }
        if {$target eq ""} { continue }
        set name [get_full_name $inst]
        if {![dict exists $candidates $name]} { dict set candidates $name [list $inst $master $target [get_full_name $pin]] }
      }
    }
    unset paths

    # Swap each cell whose setup slack allows it
    set swapped 0
    dict for {name candidate} $candidates {
      lassign $candidate inst master target pin_name
      if {[get_property [sta::find_pin $pin_name] slack_max] < 60.0 + $setup_margin} { continue }
      replace_cell $inst $target
      if {[get_property [sta::find_pin $pin_name] slack_max] < $setup_margin} {
        replace_cell $inst [lindex [get_lib_cells $master] 0]
        continue
      }
      incr swapped
    }
    puts "eco round: hold pass $pass, $endpoints endpoints, $swapped cells slowed"
    incr slowed $swapped
    if {!$swapped} { break }
  }
  return $slowed
}
set slowed [slow_hold_paths $hold_margin {}]

# Hold margin on the endpoints that a functional patch reached
# ECO_HOLD_SCOPE lists those register inputs; elsewhere the margin stays at hold_margin.
if {[info exists ::env(ECO_HOLD_SCOPE)] && $::env(ECO_HOLD_SCOPE) ne ""} {
  set scope_file [open $::env(ECO_HOLD_SCOPE)]
  set scope_lines [split [string trim [read $scope_file]] "\n"]
  close $scope_file

  # Resolve each pin through its instance
  # The file holds the database's names, whose escaped brackets get_pins would read as a
  # pattern, so each instance is found by name and its pin taken from it.
  set scope_pins {}
  foreach line $scope_lines {
    set slash [string last / $line]
    set inst [$block findInst [string range $line 0 [expr {$slash - 1}]]]
    if {$slash < 1 || $inst eq "NULL"} { error "eco round: no instance for $line in ECO_HOLD_SCOPE" }
    set pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "name == [string range $line [expr {$slash + 1}] end]"]
    if {[llength $pin] != 1} { error "eco round: $line in ECO_HOLD_SCOPE matches [llength $pin] pins" }
    lappend scope_pins $pin
  }
  puts "eco round: [llength $scope_pins] endpoints of the patch keep $::env(ECO_SCOPED_HOLD_MARGIN) ps of hold"
  incr slowed [slow_hold_paths $::env(ECO_SCOPED_HOLD_MARGIN) [list -to $scope_pins]]
}
eco_report "after the hold swaps"

# Count the changed cells
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} { error "eco round: $name is new, but this round only swaps" }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} { incr changed }
}
puts "eco round $::env(ECO_ROUND): $changed cells swapped ($sped to SLVT for setup, $slowed slowed for hold)"

# Rename nets that share an instance's name
# Such a net makes a Verilog netlist that declares one name twice. Renaming changes no
# shape, so the GDS and the parasitics stay.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} { continue }
  if {[$block findNet ${name}_y] ne "NULL" || [$block findInst ${name}_y] ne "NULL"} {
    error "eco round: ${name}_y is taken"
  }
  $net rename ${name}_y
  puts "eco round: renamed net $name"
}

# Write the round
foreach inst $kept { $inst setDoNotTouch 0 }
write_db $::env(ECO_OUT)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(ECO_OUT)/6_final.def
write_verilog $::env(ECO_OUT)/6_final.v -remove_cells [find_physical_only_masters]
puts "eco round $::env(ECO_ROUND): wrote $::env(ECO_OUT)/6_final.odb"
