# Register file flop outside the east fence

# Move the first register file flop of a placed database to the west end of the core and write
# a copy. The floorplan check must fail on the flop outside the fence.
read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_csr.* [$inst getName]]} break
}
set core [$block getCoreArea]
$inst setLocation [expr {[$core xMin] + 2000}] [expr {[$core yMin] + 2 * 270}]
puts "moved [$inst getName] to [$inst getLocation]"
write_db $::env(CASE_OUTPUT_DB)
