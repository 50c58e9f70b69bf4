# Clock tree cells against the start of an ECO

# Check the inputs
foreach name {ECO_BASE_DB ECO_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CLOCK CELLS FAIL: $name is not set"
    exit 1
  }
  if {![file exists $::env($name)]} {
    puts "CLOCK CELLS FAIL: $::env($name) does not exist"
    exit 1
  }
}

# Read the cells that drive clock nets
# A clock tree cell is a buffer, inverter or clock gate whose output net is a clock net.
# Registers are sinks, not tree cells, so a new register on an existing leaf net is allowed.
proc read_tree {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "CLOCK CELLS FAIL: $path holds no block"
    exit 1
  }
  set cells [dict create]
  foreach net [[$chip getBlock] getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} { continue }
      dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] [$net getName]]
    }
  }
  odb::dbDatabase_destroy $database
  return $cells
}
puts "clock cells: start $::env(ECO_BASE_DB)"
set base [read_tree $::env(ECO_BASE_DB)]
puts "clock cells: ECO $::env(ECO_DB)"
set eco [read_tree $::env(ECO_DB)]
if {![dict size $base]} {
  puts "CLOCK CELLS FAIL: the start has no clock tree cell"
  exit 1
}

# Compare the cells
set changes {}
dict for {name old} $base {
  if {![dict exists $eco $name]} {
    lappend changes "removed $name"
  } elseif {[dict get $eco $name] ne $old} {
    lappend changes "changed $name: $old -> [dict get $eco $name]"
  }
}
dict for {name new} $eco {
  if {![dict exists $base $name]} { lappend changes "added $name" }
}
foreach change [lrange $changes 0 9] { puts "clock cells: $change" }
if {[llength $changes]} {
  puts "CLOCK CELLS FAIL: [llength $changes] of [dict size $base] clock tree cells added, removed, resized or moved"
  exit 1
}
puts "CLOCK CELLS PASS: all [dict size $base] clock tree cells unchanged"
