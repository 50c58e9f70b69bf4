# ECO macro placement

# Check the inputs
foreach name {ECO_BASE_DB ECO_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ECO MACROS FAIL: $name is not set"
    exit 1
  }
  if {![file exists $::env($name)]} {
    puts "ECO MACROS FAIL: $::env($name) does not exist"
    exit 1
  }
}

# Collect the macros of a database
proc read_macros {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "ECO MACROS FAIL: $path holds no block"
    exit 1
  }
  set ::micron [[$chip getBlock] getDbUnitsPerMicron]
  set macros [dict create]
  foreach inst [[$chip getBlock] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    dict set macros [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  odb::dbDatabase_destroy $database
  return $macros
}
puts "eco macros: base $::env(ECO_BASE_DB)"
set base [read_macros $::env(ECO_BASE_DB)]
puts "eco macros: ECO $::env(ECO_DB)"
set eco [read_macros $::env(ECO_DB)]
if {[dict size $base] == 0} {
  puts "ECO MACROS FAIL: the base database has no macro"
  exit 1
}

# Compare master, origin and orientation
proc describe {entry} {
  lassign $entry master x y orientation
  format "%s at (%.3f, %.3f) um %s" $master [expr {double($x) / $::micron}] [expr {double($y) / $::micron}] $orientation
}
set errors {}
dict for {name old} $base {
  if {![dict exists $eco $name]} {
    lappend errors "$name is missing"
    continue
  }
  set new [dict get $eco $name]
  if {$new ne $old} {
    lappend errors "$name is [describe $new], was [describe $old]"
  } else {
    puts "eco macros: $name [describe $old]"
  }
}
dict for {name new} $eco {
  if {![dict exists $base $name]} { lappend errors "$name is new, [describe $new]" }
}

# Judge
if {[llength $errors]} {
  foreach line $errors { puts "eco macros: $line" }
  puts "ECO MACROS FAIL: [llength $errors] of [dict size $base] macros differ from the base, first: [lindex $errors 0]"
  exit 1
}
puts "ECO MACROS PASS: [dict size $base] macros keep their master, origin and orientation"
