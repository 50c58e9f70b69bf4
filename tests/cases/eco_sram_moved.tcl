# SRAM moved by the ECO

# Move the first SRAM of the ECO database 2.16 um east, keeping its orientation, and write a
# copy. The ECO macro check must fail on its origin.
foreach name {CASE_SOURCE_DB CASE_OUTPUT_DB} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]
set sram NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set sram $inst
    break
  }
}
if {$sram eq "NULL"} { error "case: no SRAM in $::env(CASE_SOURCE_DB)" }

# Shift it by eight sites
lassign [$sram getLocation] x y
set step [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
$sram setPlacementStatus PLACED
$sram setLocation [expr {$x + $step}] $y
$sram setPlacementStatus FIRM
puts "case: moved [$sram getName] from ($x, $y) to ([join [$sram getLocation] {, }])"
write_db $::env(CASE_OUTPUT_DB)
