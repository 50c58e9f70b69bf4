# ECO that resizes too many cells

# Give 5% of the standard cells of the ECO database another drive strength of the same cell,
# and write a copy. The touched instance check must fail above its 4% limit.
foreach name {CASE_SOURCE_DB CASE_OUTPUT_DB} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
set target_share [expr {[info exists ::env(CASE_RESIZE_SHARE)] ? $::env(CASE_RESIZE_SHARE) : 5.0}]
read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]

# Group the masters by cell and Vt
# INVx1, INVx2 and INVxp67 of one Vt form one group, with the same pins.
set groups [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(.*?)x(p?[0-9]+f?)(_ASAP7_75t_\w+)$} [$master getName] -> cell strength vt]} {
      dict lappend groups $cell$vt $master
    }
  }
}

# Count the instances that the check counts
set counted {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { continue }
  lappend counted $inst
}
set needed [expr {int(ceil($target_share * [llength $counted] / 100.0))}]
puts "case: resizing $needed of [llength $counted] instances ($target_share%)"

# Swap every tenth instance to another size in its group
proc pin_names {master} {
  lsort [lmap term [$master getMTerms] { $term getName }]
}
set resized 0
set index 0
foreach inst $counted {
  if {$resized >= $needed} { break }
  if {[incr index] % 10} { continue }
  set master [$inst getMaster]
  if {![regexp {^(.*?)x(p?[0-9]+f?)(_ASAP7_75t_\w+)$} [$master getName] -> cell strength vt]} { continue }
  foreach other [dict get $groups $cell$vt] {
    if {$other ne $master && [pin_names $other] eq [pin_names $master]} {
      $inst swapMaster $other
      incr resized
      break
    }
  }
}
if {$resized < $needed} { error "case: resized only $resized of $needed instances" }
puts "case: resized $resized instances"
write_db $::env(CASE_OUTPUT_DB)
