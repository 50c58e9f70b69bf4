# Abstract LEF and pin order

foreach name {VIEW_DB VIEW_LEF VIEW_PINS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "VIEWS FAIL: $name is not set"
    exit 1
  }
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Collect the supply straps
set straps {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName] [$bterm getName]]
    }
  }
}
set straps [lsort -integer -index 0 $straps]
set strap_layers [lsort -unique [lmap strap $straps { lindex $strap 4 }]]
if {[llength $straps] == 0 || $strap_layers ne "M7"} {
  puts "VIEWS FAIL: expected supply pins on M7 only, found [llength $straps] on $strap_layers"
  exit 1
}
puts "views: [llength $straps] supply straps on M7"

# Write the abstract
# Bloating every occupied layer keeps the LEF small and tells the chip that M1 to M7 are
# taken over the whole block.
set raw $::env(VIEW_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw
set file [open $raw]
set lef [read $file]
close $file
file delete $raw

# Open the M7 cover over the supply straps
# The bloated M7 cover lies on top of the straps, which leaves it to the chip's router
# whether a via from M8 may land on them. The cover is cut into columns between the straps
# and short pieces above and below each, so the straps are free and every other M7 shape
# stays covered.
if {![regexp {\n( *)LAYER M7 ;\n( *)RECT +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) ;\n(?= *(LAYER|END))} $lef cover layer_indent rect_indent left bottom right top]} {
  puts "VIEWS FAIL: no single M7 cover in the abstract's obstructions"
  exit 1
}
set left [expr {round($left * $micron)}]
set bottom [expr {round($bottom * $micron)}]
set right [expr {round($right * $micron)}]
set top [expr {round($top * $micron)}]
set pieces {}
set column_left $left
foreach strap $straps {
  lassign $strap strap_left strap_bottom strap_right strap_top
  if {$strap_left < $column_left || $strap_right > $right || $strap_bottom < $bottom || $strap_top > $top} {
    puts "VIEWS FAIL: supply strap at x [expr {$strap_left / double($micron)}] overlaps another or leaves the M7 cover"
    exit 1
  }
  if {$strap_left > $column_left} { lappend pieces [list $column_left $bottom $strap_left $top] }
  if {$strap_bottom > $bottom} { lappend pieces [list $strap_left $bottom $strap_right $strap_bottom] }
  if {$strap_top < $top} { lappend pieces [list $strap_left $strap_top $strap_right $top] }
  set column_left $strap_right
}
if {$column_left < $right} { lappend pieces [list $column_left $bottom $right $top] }
set rects ""
foreach piece $pieces {
  append rects "$rect_indent[format {RECT  %.3f %.3f %.3f %.3f ;} {*}[lmap value $piece { expr {$value / double($micron)} }]]\n"
}
set lef [string map [list $cover "\n${layer_indent}LAYER M7 ;\n$rects"] $lef]
set file [open $::env(VIEW_LEF) w]
puts -nonewline $file $lef
close $file
puts "views: wrote $::env(VIEW_LEF), M7 cover in [llength $pieces] pieces around the straps"

# Write the pin order
# Pins along the south and north edges run west to east, pins on the east and west ends
# south to north. The offset is the pin's centre along its edge.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    puts "VIEWS FAIL: [$bterm getName] has other than one pin shape"
    exit 1
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMin] == [$die yMin]} {
    set edge south
    set offset [expr {([$box xMin] + [$box xMax]) / 2.0}]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set offset [expr {([$box xMin] + [$box xMax]) / 2.0}]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set offset [expr {([$box yMin] + [$box yMax]) / 2.0}]
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set offset [expr {([$box yMin] + [$box yMax]) / 2.0}]
  } else {
    puts "VIEWS FAIL: [$bterm getName] is on no edge"
    exit 1
  }
  lappend rows [list [lsearch {south north east west} $edge] $offset [$bterm getName] $edge $layer]
}
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]
set file [open $::env(VIEW_PINS) w]
puts $file "# torus_ingress pin order, one pin a line: name, edge, layer, offset in um along the edge"
puts $file "# south and north count from the west corner, east and west from the south corner"
foreach row $rows {
  lassign $row rank offset name edge layer
  puts $file [format "%s %s %s %.3f" $name $edge $layer [expr {$offset / $micron}]]
}
close $file
puts "views: wrote $::env(VIEW_PINS), [llength $rows] pins"
