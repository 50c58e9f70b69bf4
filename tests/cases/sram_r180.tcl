# SRAM turned R180

# Turn the first SRAM of a placed database half round, in place, and write a copy.
# The floorplan check must fail on its orientation.
read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} break
}
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setOrient R180
$inst setLocation {*}$location
$inst setPlacementStatus FIRM
puts "turned [$inst getName] to [$inst getOrient]"
write_db $::env(CASE_OUTPUT_DB)
