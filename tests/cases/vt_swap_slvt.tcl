# SLVT share above the limit

# Read the inputs
foreach name {CASE_SOURCE_DB CASE_OUTPUT_DB} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
set target_share [expr {[info exists ::env(CASE_SLVT_SHARE)] ? $::env(CASE_SLVT_SHARE) : 33.0}]
read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]
set database [ord::get_db]

# Count the cells that the share counts
set counted {}
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem vt]} { continue }
  if {[regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} $name]} { continue }
  if {$vt eq "SL"} { incr slvt } else { lappend counted [list $inst $stem] }
}
set total [expr {$slvt + [llength $counted]}]
set needed [expr {int(ceil($target_share * $total / 100.0)) - $slvt}]
puts "case: $slvt of $total cells are SLVT, swapping $needed more to reach $target_share%"

# Swap RVT and LVT cells to their SLVT twins, in database order
set swapped 0
foreach entry $counted {
  if {$swapped >= $needed} { break }
  lassign $entry inst stem
  set twin [$database findMaster ${stem}SL]
  if {$twin eq "NULL"} { continue }
  $inst swapMaster $twin
  incr swapped
}
if {$swapped < $needed} { error "case: swapped only $swapped of $needed cells" }
puts "case: swapped $swapped cells to SLVT"
write_db $::env(CASE_OUTPUT_DB)
