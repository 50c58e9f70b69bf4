# SRAM placement

set flow_dir [file dirname [info script]]
source [file join $flow_dir strip.tcl]

# SRAM size and grid
# Origins step by 0.432 um in x (site and M5 track) and by 4.32 um in y (row and M4 track),
# and place_macro snaps them onto the tracks, so the pins meet M4 tracks in either orientation.
set sram_master fakeregfile_128x64
set sram_width 8.36
set sram_height 33.6
set x_step 0.432
set y_step 4.32

# Centre the SRAM band
set band_bottom [expr {$core_bottom + round(($core_top - $core_bottom - $sram_height) / 2.0 / $y_step) * $y_step}]

# Find the SRAMs and read bank and slice from their names
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {u_sram_b(\d+)_s(\d+)} [$inst getName] -> bank slice]} {
    utl::error FLW 911 "[$inst getName] has no bank and slice in its name"
  }
  lappend srams [list $inst $bank $slice]
}
if {[llength $srams] != 12} {
  utl::error FLW 912 "found [llength $srams] $sram_master instances, expected 12"
}

# Place each slice's banks in thirds of its column
# Pins face the control column: MY on the west side, R0 on the east. Bank 0 is nearest the
# control column, and each SRAM's pin channel is the rest of its third.
foreach sram $srams {
  lassign $sram inst bank slice
  lassign [dict get $strip_columns slice$slice] left right
  set third [expr {($right - $left) / 3.0}]
  if {$slice == 0 || $slice == 1} {
    set orientation MY
    set x [expr {$right - ($bank + 1) * $third}]
  } else {
    set orientation R0
    set x [expr {$left + ($bank + 1) * $third - $sram_width}]
  }
  set x [expr {floor($x / $x_step) * $x_step}]
  set x [expr {max($x, ceil($core_left / $x_step) * $x_step)}]
  set x [expr {min($x, floor(($core_right - $sram_width) / $x_step) * $x_step)}]
  set channel [expr {$third - $sram_width}]
  place_macro -macro_name [$inst getName] -location [list $x $band_bottom] -orientation $orientation
  utl::info FLW 913 [format "%s bank %d slice %d at (%.3f, %.3f) %s, pin channel %.1f um" \
    [$inst getName] $bank $slice $x $band_bottom $orientation $channel]
}
