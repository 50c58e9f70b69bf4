# ECO on the routed database: nets that share a name with an instance
# A net named like an instance makes a Verilog netlist that declares one name twice, which
# Yosys, Icarus and the sign-off command's netlist checks refuse. Run 12 had 32 such nets,
# the scan port buffers' outputs, which flow/scan_stitch.tcl named after their buffers until
# it was fixed. Renaming a net changes no shape, so the routing, the GDS and the parasitics
# stay.
foreach name {ECO_IN ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "eco_names: $name is not set" }
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} { continue }
  set new "${name}_y"
  if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    error "eco_names: $new is taken"
  }
  $net rename $new
  incr renamed
}
puts "eco_names: renamed $renamed nets that shared a name with an instance"

# Check that no such net is left
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { error "eco_names: [$net getName] still names an instance" }
}
write_db $::env(ECO_OUT)/6_final.odb
write_verilog $::env(ECO_OUT)/6_final.v
