# Instance boxes for the layout picture

# Write the die and every placed instance as "master xmin ymin xmax ymax" in um.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $file [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set count 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  puts $file [format "%s %.3f %.3f %.3f %.3f" [[$inst getMaster] getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  incr count
}
close $file
puts "wrote $count instance boxes to $::env(PICTURE_BOXES)"
