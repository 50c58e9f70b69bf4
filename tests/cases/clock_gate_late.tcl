# One clock gate behind a buffer chain

# A chain of buffers ahead of the clock pin of one staging entry's gate makes that gate's
# registers later than the rest of the clk_core tree, so that the tree's skew at SS passes
# its listed ceiling.

# Read the inputs
foreach name {CASE_SOURCE_DB CASE_OUTPUT_DB} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
set count [expr {[info exists ::env(CASE_BUFFERS)] ? $::env(CASE_BUFFERS) : 6}]
read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
if {$master eq "NULL"} { error "case: no BUFx4_ASAP7_75t_L in the database" }

# Find the gate
set gate_name {g_slice\[0\].u_slice.g_vc\[0\].g_entry\[0\].u_gate.u_icg}
set gate [$block findInst $gate_name]
if {$gate eq "NULL"} { error "case: no $gate_name in the database" }
set clock_pin [$gate findITerm CLK]
set previous [$clock_pin getNet]
if {$previous eq "NULL"} { error "case: $gate_name/CLK is not connected" }

# Chain buffers between the gate's clock net and its clock pin
for {set index 0} {$index < $count} {incr index} {
  set buffer [odb::dbInst_create $block $master case_gate_delay_$index]
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block case_gate_delay_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  set previous $net
}
$clock_pin disconnect
$clock_pin connect $previous
puts "case: $count buffers added ahead of $gate_name/CLK"
write_db $::env(CASE_OUTPUT_DB)
