# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace every plain flop by SDFHx1 of the same flavour
# SDFHx1 has QN only, like DFFHQN, so D, CLK and QN move across unchanged. SE joins scan_en.
# SI is tied to the flop's own QN until the chains are stitched: that leaves no fanout net
# to pull the placement and gives the shift paths their hold checks.
set replaced 0
set others {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $name]} continue
  if {[regexp {^SDFHx1_} $name]} continue
  if {![regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    lappend others "[$inst getName] ($name)"
    continue
  }
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
  set instance_name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    dict set connections $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $instance_name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $connections $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $connections QN]
  incr replaced
}

# Report what could not be replaced
# The RTL resets every flop synchronously, so an asynchronous or latch cell here is an RTL fault.
# The floorplan check fails on them.
foreach other $others {
  utl::warn FLW 921 "sequential cell left without scan: $other"
}
utl::info FLW 922 "Replaced $replaced flops by SDFHx1, [llength $others] other sequential cells left."
