# Instance boxes of the patched revision

# Write "group xmin ymin xmax ymax" in um for the die, the macros, the patch's cells and
# the other logic. Filler, tap and decap cells are left out.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set file [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $file [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

# Sort each placed instance
set counts [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { continue }
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAP|FILL|DECAP)} $master]} { continue }
  set group logic
  if {[[$inst getMaster] isBlock]} { set group macro }
  foreach pattern $::env(PICTURE_MARK) {
    if {[string match $pattern [string map {\\[ [ \\] ]} [$inst getName]]]} { set group patch }
  }
  set box [$inst getBBox]
  puts $file [format "%s %.3f %.3f %.3f %.3f" $group [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  dict incr counts $group
}
close $file
puts "wrap boxes: $counts"
