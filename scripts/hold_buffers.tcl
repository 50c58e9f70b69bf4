# Hold buffer count by the pin each chain ends at

if {![info exists ::env(HOLD_DB)] || ![file exists $::env(HOLD_DB)]} {
  puts "HOLD COUNT FAIL: HOLD_DB is not set or does not exist"
  exit 1
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set counts {SI 0 D 0 inner 0}
set total 0
foreach inst [$block getInsts] {
  if {![string match "hold*" [$inst getName]]} { continue }
  incr total
  set kinds {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} { lappend kinds [[$load getMTerm] getName] }
    }
  }
  if {"SI" in $kinds} {
    dict incr counts SI
  } elseif {"D" in $kinds} {
    dict incr counts D
  } else {
    dict incr counts inner
  }
}
puts "hold buffers: $total, chains ending at a scan input [dict get $counts SI], at a data input [dict get $counts D], inside a chain [dict get $counts inner]"
