# Pin placement

set flow_dir [file dirname [info script]]
source [file join $flow_dir strip.tcl]
source [file join $flow_dir pin_order.tcl]

# Die edges
set die [[ord::get_db_block] getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# Pin layers and shapes
# North and south pins stand on M5, east pins lie on M4, both at least two tracks apart.
set edge_layer [dict create south M5 north M5 east M4]
set edge_size [dict create south {0.024 0.192} north {0.024 0.192} east {0.192 0.024}]
set minimum_spacing 0.096
set edge_margin 1.0

# Spread each group evenly over its column
set placed 0
foreach row $pin_order {
  lassign $row edge column pins
  if {$edge eq "east"} {
    set low [expr {$core_bottom + $edge_margin}]
    set high [expr {$core_top - $edge_margin}]
  } else {
    lassign [dict get $strip_columns $column] low high
    set low [expr {$low + $edge_margin}]
    set high [expr {$high - $edge_margin}]
  }
  set spacing [expr {($high - $low) / [llength $pins]}]
  if {$spacing < $minimum_spacing} {
    utl::error FLW 901 "[llength $pins] $edge pins over $column need [expr {$minimum_spacing * [llength $pins]}] um, the column gives [expr {$high - $low}] um"
  }
  set position [expr {$low + $spacing / 2.0}]
  foreach pin $pins {
    if {[[ord::get_db_block] findBTerm $pin] eq "NULL"} {
      utl::error FLW 902 "pin order names $pin, which the design does not have"
    }
    switch $edge {
      south { set location [list $position $die_bottom] }
      north { set location [list $position $die_top] }
      east { set location [list $die_right $position] }
    }
    place_pin -pin_name $pin -layer [dict get $edge_layer $edge] -location $location \
      -pin_size [dict get $edge_size $edge] -force_to_die_boundary
    set position [expr {$position + $spacing}]
    incr placed
  }
}

# Check that the order covers every pin
set total [llength [[ord::get_db_block] getBTerms]]
if {$placed != $total} {
  utl::error FLW 903 "pin order places $placed of $total pins"
}
utl::info FLW 904 "Placed $placed pins from the pin order."
