# ECO that resizes one clock tree buffer

# Give the first clock buffer found another drive strength of the same cell and write a
# copy. The clock tree cell check must fail on it.
foreach name {CASE_SOURCE_DB CASE_OUTPUT_DB} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]

# Find a clock buffer and a sibling master
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {![regexp {^BUFx(\d+)f?(_ASAP7_75t_\w+)$} $name -> strength vt]} { continue }
    foreach other {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f} {
      set master [[ord::get_db] findMaster $other$vt]
      if {$master ne "NULL" && [$master getName] ne $name} {
        $inst swapMaster $master
        puts "case: [$inst getName] resized from $name to [$master getName]"
        write_db $::env(CASE_OUTPUT_DB)
        exit 0
      }
    }
  }
}
error "case: no clock buffer found"
