# Abstract LEF as OpenROAD reads it

foreach name {CHECK_TECH_LEF CHECK_LEF CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "VIEWS CHECK FAIL: $name is not set"
    exit 1
  }
}
read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster torus_ingress]
if {$master eq "NULL"} {
  puts "VIEWS CHECK FAIL: no macro torus_ingress in $::env(CHECK_LEF)"
  exit 1
}
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Write the outline, pins and obstructions
set file [open $::env(CHECK_OUT) w]
puts $file "size [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $file [join [list pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($micron)} }]] \t]
    }
  }
}
foreach box [$master getObstructions] {
  puts $file [join [list obstruction [[$box getTechLayer] getName] \
    {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($micron)} }]] \t]
}
close $file
puts "views check: LEF read, [llength [$master getMTerms]] pins, [llength [$master getObstructions]] obstructions"
