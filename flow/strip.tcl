# Strip columns

# Read the core outline
set core [[ord::get_db_block] getCoreArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Keep the east end for the register file and the AXI slave
set east_left [expr {$core_right - $::env(EAST_END_WIDTH)}]

# Centre the control column on the four slices
# The allocator loop then reaches the farthest SRAM over less than half the strip.
set middle [expr {($core_left + $east_left) / 2.0}]
set control_left [expr {$middle - $::env(CONTROL_COLUMN_WIDTH) / 2.0}]
set control_right [expr {$middle + $::env(CONTROL_COLUMN_WIDTH) / 2.0}]

# Split each side into two slices
set west_split [expr {($core_left + $control_left) / 2.0}]
set east_split [expr {($control_right + $east_left) / 2.0}]

# Columns west to east
set strip_columns [dict create \
  slice1 [list $core_left $west_split] \
  slice0 [list $west_split $control_left] \
  control [list $control_left $control_right] \
  slice2 [list $control_right $east_split] \
  slice3 [list $east_split $east_left] \
  east [list $east_left $core_right]]
