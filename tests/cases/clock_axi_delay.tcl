# clk_axi tree behind a buffer chain

# Read the inputs
foreach name {CASE_SOURCE_DB CASE_OUTPUT_DB} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
set count [expr {[info exists ::env(CASE_BUFFERS)] ? $::env(CASE_BUFFERS) : 8}]
read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
if {$master eq "NULL"} { error "case: no BUFx4_ASAP7_75t_L in the database" }

# Find the loads of the clk_axi port
set port_net [[$block findBTerm clk_axi] getNet]
set loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
}
if {![llength $loads]} { error "case: clk_axi drives nothing" }
set origin [[[lindex $loads 0] getInst] getLocation]

# Chain buffers between the port and its loads, at the first load
set previous $port_net
set index 0
for {set added 0} {$added < $count} {incr added} {
  while {[$block findInst case_axi_delay_$index] ne "NULL" || [$block findNet case_axi_delay_net_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master case_axi_delay_$index]
  $buffer setLocation {*}$origin
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block case_axi_delay_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  set previous $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $previous
}
puts "case: $count buffers added between clk_axi and its first tree stage"
write_db $::env(CASE_OUTPUT_DB)
