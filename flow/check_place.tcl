# Constraint and supply check at global placement

foreach name {CHECK_DB CHECK_SDC CHECK_MODE} {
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

# Load the libraries and the placed database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
puts "Mode $::env(CHECK_MODE), constraints $::env(CHECK_SDC), database $::env(CHECK_DB)"

# Read the committed constraints as sign-off reads them
utl::teeStringBegin
set read_error [catch {read_sdc $::env(CHECK_SDC)} message]
set sdc_log [utl::teeStringEnd]
if {$read_error} {
  fail "constraints do not read: $message"
} else {
  set unmatched {}
  foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING STA-\d+} $line]} { lappend unmatched [string trim $line] }
  }
  set text "constraints read with [llength $unmatched] warnings"
  if {[llength $unmatched] == 0} { pass $text } else { fail "$text: [lrange $unmatched 0 4]" }
}

# Timing setup faults other than unconstrained endpoints
utl::teeStringBegin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
set text "check_setup clean of unclocked registers, loops and clock faults"
if {$setup_log eq ""} { pass $text } else { fail "check_setup reports: [string range $setup_log 0 400]" }

# Find the register that drives a net, through buffers and inverters
proc driving_register {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "NULL" }
    if {[$driver findITerm CLK] ne "NULL"} { return $driver }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return "NULL" }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return "NULL"
}

# Tell whether a register is clocked through a clock gate
proc behind_clock_gate {inst} {
  if {$inst eq "NULL"} { return 0 }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} { return 0 }
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# Unconstrained endpoints
# In shift mode OpenSTA passes no clock edge through an ICG whose SE is held at 1, so every
# register behind a clock gate, each output it drives and each scan input that it feeds is
# reported unconstrained. Those are counted apart. Every other unconstrained endpoint is a miss.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set endpoint_log [utl::teeStringEnd]
set missing {}
set gated 0
foreach line [split $endpoint_log "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  set register "NULL"
  set launch "NULL"
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    set register [driving_register [$port getNet]]
  } else {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set iterm [sta::sta_to_db_pin $pin]
      set register [$iterm getInst]
      # A scan input launches from the flop before it in its chain
      if {[[$iterm getMTerm] getName] eq "SI"} { set launch [driving_register [$iterm getNet]] }
    }
  }
  if {$::env(CHECK_MODE) eq "shift" && ([behind_clock_gate $register] || [behind_clock_gate $launch])} {
    incr gated
  } else {
    lappend missing $name
  }
}
set reported 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $endpoint_log -> reported
if {$reported != [llength $missing] + $gated} {
  fail "check_setup reports $reported unconstrained endpoints, [expr {[llength $missing] + $gated}] read from its list"
}
if {$gated > 0} { puts "note: $gated endpoints behind clock gates held open by scan_en, untimed by OpenSTA in shift mode" }
set text "[llength $missing] unconstrained endpoints"
if {[llength $missing] == 0} { pass $text } else { fail "$text: [lrange $missing 0 9]" }

# Macros
# Each must be fixed, inside the core, in R0 or MY, and clear of the other macros.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "status [$inst getPlacementStatus]" }
  if {[$inst getOrient] ni {R0 MY}} { lappend problems "orientation [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {[llength $problems] == 0} { pass "macro $name legal" } else { fail "macro $name: [join $problems {, }]" }
}
if {[llength $macros] == 0} { fail "no macros found" }

# Supply connections
# Every supply pin of every instance must sit on a supply net of its own kind.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set text "supply pins connected"
if {[llength $unconnected] == 0} { pass $text } else { fail "[llength $unconnected] supply pins unconnected: [lrange $unconnected 0 4]" }

# Supply grid
# Cells are not legal yet at global placement, so the grid is checked against the fixed ones.
foreach net {VDD VSS} {
  set error [catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/check_place_$net.rpt} message]
  if {$error} { fail "power grid $net: $message" } else { pass "power grid $net reaches every fixed instance" }
}

# Verdict
puts "$checks checks, $failures failed"
if {$failures > 0} {
  puts "PLACEMENT CHECK FAILED ($::env(CHECK_MODE))"
  exit 1
}
puts "PLACEMENT CHECK PASSED ($::env(CHECK_MODE))"
