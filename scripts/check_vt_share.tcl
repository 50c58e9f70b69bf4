# SLVT share check

# Check the input
if {![info exists ::env(CHECK_DB)] || $::env(CHECK_DB) eq ""} {
  puts "VT SHARE FAIL: CHECK_DB is not set"
  exit 1
}
set database_path $::env(CHECK_DB)
if {![file exists $database_path]} {
  puts "VT SHARE FAIL: $database_path does not exist"
  exit 1
}

# Set the limits
# The base flow aims at 28% of the routed cells and the ECO may go up to 32%.
# CHECK_VT_LIMIT gives another limit.
set base_aim 28.0
set limit 32.0
if {[info exists ::env(CHECK_VT_LIMIT)] && $::env(CHECK_VT_LIMIT) ne ""} {
  set limit $::env(CHECK_VT_LIMIT)
}

# Read the database
set database [odb::dbDatabase_create]
odb::read_db $database $database_path
set chip [$database getChip]
if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
  puts "VT SHARE FAIL: $database_path holds no block"
  exit 1
}
set block [$chip getBlock]
puts "vt: database $database_path"

# Count the cells by threshold voltage
# Taps, fillers, decaps and tie cells have no timing role, and the SRAMs are macros, so they
# stay out of the count. Every other cell must carry an L, R or SL suffix.
set excluded_pattern {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)}
set counts [dict create LVT 0 RVT 0 SLVT 0]
set excluded [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr excluded $name
    continue
  }
  if {[regexp $excluded_pattern $name -> kind]} {
    dict incr excluded $kind
    continue
  }
  switch -regexp -- $name {
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_R$} { dict incr counts RVT }
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    default { lappend unknown "[$inst getName] ($name)" }
  }
}

# Report the counts
dict for {kind count} $excluded { puts "vt: excluded $count $kind" }
set total [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
dict for {vt count} $counts {
  set share [expr {$total ? 100.0 * $count / $total : 0.0}]
  puts [format "vt: %-4s %6d cells, %5.1f%%" $vt $count $share]
}

# Judge the share
if {[llength $unknown]} {
  puts "VT SHARE FAIL: [llength $unknown] cells of no known Vt, for example [lrange $unknown 0 4]"
  exit 1
}
if {$total == 0} {
  puts "VT SHARE FAIL: no standard cells counted in $database_path"
  exit 1
}
set slvt_share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$slvt_share > $base_aim && $slvt_share <= $limit} {
  puts [format "vt: SLVT share is above the base flow's aim of %.0f%%" $base_aim]
}
set figures [format "SLVT share %.1f%% (%d of %d cells), base aim %.0f%%, limit %.0f%%" \
  $slvt_share [dict get $counts SLVT] $total $base_aim $limit]
if {$slvt_share > $limit} {
  puts "VT SHARE FAIL: $figures"
  exit 1
}
puts "VT SHARE PASS: $figures"
