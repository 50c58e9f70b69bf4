# ECO touched instances

# Check the inputs
foreach name {ECO_BASE_DB ECO_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ECO TOUCHED FAIL: $name is not set"
    exit 1
  }
  if {![file exists $::env($name)]} {
    puts "ECO TOUCHED FAIL: $::env($name) does not exist"
    exit 1
  }
}

# Read both databases
# Fill, decap and tap cells are left out on both sides, because every ECO round removes and
# inserts them again around the cells it changes.
set skipped_pattern {^(FILLER|DECAP|TAPCELL)}
proc read_instances {path} {
  global skipped_pattern
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "ECO TOUCHED FAIL: $path holds no block"
    exit 1
  }
  set instances [dict create]
  foreach inst [[$chip getBlock] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $skipped_pattern $master]} { continue }
    dict set instances [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  odb::dbDatabase_destroy $database
  return $instances
}
puts "eco touched: base $::env(ECO_BASE_DB)"
set base [read_instances $::env(ECO_BASE_DB)]
puts "eco touched: ECO $::env(ECO_DB)"
set eco [read_instances $::env(ECO_DB)]

# Compare the instances
# An instance counts once, however many of the changes it has.
set kinds {added removed resized vt_swapped moved}
foreach kind $kinds { set changed($kind) {} }
set touched [dict create]
dict for {name old} $base {
  if {![dict exists $eco $name]} {
    lappend changed(removed) $name
    dict set touched $name 1
    continue
  }
  set new [dict get $eco $name]
  set old_master [lindex $old 0]
  set new_master [lindex $new 0]
  if {$old_master ne $new_master} {
    set vt_pattern {_ASAP7_75t_(L|R|SL)$}
    if {[regsub $vt_pattern $old_master {} ] eq [regsub $vt_pattern $new_master {}]} {
      lappend changed(vt_swapped) $name
    } else {
      lappend changed(resized) $name
    }
    dict set touched $name 1
  }
  if {[lrange $old 1 end] ne [lrange $new 1 end]} {
    lappend changed(moved) $name
    dict set touched $name 1
  }
}
dict for {name new} $eco {
  if {![dict exists $base $name]} {
    lappend changed(added) $name
    dict set touched $name 1
  }
}

# Report the changes
foreach kind $kinds {
  set count [llength $changed($kind)]
  set example [expr {$count ? ", for example [lrange $changed($kind) 0 2]" : ""}]
  puts [format "eco touched: %-10s %6d%s" $kind $count $example]
}

# Judge the share
# The timing ECO may touch 4% of the base; a functional patch passes its own limit.
set limit [expr {[info exists ::env(ECO_TOUCHED_LIMIT)] ? $::env(ECO_TOUCHED_LIMIT) : 4.0}]
set denominator [dict size $base]
if {$denominator == 0} {
  puts "ECO TOUCHED FAIL: the base database has no instance besides fill, decap and tap cells"
  exit 1
}
set count [dict size $touched]
set share [expr {100.0 * $count / $denominator}]
set figures [format "%d instances touched against %d in the base, %.2f%% (limit %.1f%%)" $count $denominator $share $limit]
if {$share > $limit} {
  puts "ECO TOUCHED FAIL: $figures"
  exit 1
}
puts "ECO TOUCHED PASS: $figures"
