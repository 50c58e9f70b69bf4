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

# Tree buffers inside the east fence
# The stock step legalizes the tree right after building it, before any hook runs, and the
# legalizer pushes buffers that land inside the exclusive east fence out of it. The gated
# subtrees of the register file's counters then ended 20 um outside the fence and came about
# 40 ps late at placement (60 ps routed). The tree command is wrapped so that the buffers it
# puts inside the fence join the fence's group before that legalization.
if {[info commands ::cts_build_tree] eq ""} {
  rename ::clock_tree_synthesis ::cts_build_tree
  proc ::clock_tree_synthesis {args} {
    ::cts_build_tree {*}$args
    source $::env(FLOW_PROJECT_ROOT)/flow/fence_join.tcl
  }
}
