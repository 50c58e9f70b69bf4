# Before the clock tree

# Clock wire model
# The platform estimates clock wires at 51 ohm/um. The tree runs on M4 and M5, and M5 has
# 19 ohm/um, so the tree is sized for that layer.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder puts the SRAMs on a macro tree of their own, which it does not balance
# against the registers. Their clock pins leave the clock net here, and flow/cts_post.tcl hangs
# them on the nearest leaf of the register tree.
set ::sram_clock_pins {}
set ::sram_clock_net ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} { continue }
  foreach name {wclk rclk} {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "cts_pre: [$inst getName]/$name is not connected" }
    if {$::sram_clock_net eq ""} { set ::sram_clock_net [$net getName] }
    if {[$net getName] ne $::sram_clock_net} {
      error "cts_pre: [$inst getName]/$name is on [$net getName], not on $::sram_clock_net"
    }
    $iterm disconnect
    lappend ::sram_clock_pins [list [$inst getName] $name]
  }
}
if {[llength $::sram_clock_pins] != 24} {
  error "cts_pre: found [llength $::sram_clock_pins] SRAM clock pins, expected 24"
}
puts "cts_pre: took [llength $::sram_clock_pins] SRAM clock pins off $::sram_clock_net"
