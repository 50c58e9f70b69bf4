# Output flop without its reset

# Read the inputs
foreach name {CASE_SOURCE_DB CASE_OUTPUT_NETLIST} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
set port_name [expr {[info exists ::env(CASE_PORT)] ? $::env(CASE_PORT) : "link_credit_valid"}]
read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]

# Find the flop behind the port, through buffers and inverters
set bterm [$block findBTerm $port_name]
if {$bterm eq "NULL"} { error "case: no port $port_name" }
set net [$bterm getNet]
set flop ""
for {set depth 0} {$depth < 16 && $flop eq ""} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "case: [$net getName] has no driver" }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF|^DFF} $master]} {
    set flop $inst
  } elseif {[regexp {^(BUF|INV|HB)} $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  } else {
    error "case: $port_name is driven through [$inst getName] ($master), not a buffer"
  }
}
if {$flop eq ""} { error "case: no flop found behind $port_name" }
puts "case: $port_name comes from [$flop getName] ([[$flop getMaster] getName])"

# Feed the flop its own state
# D takes the inverse of QN, so the flop holds whatever it starts with and no reset reaches it.
set inverter_master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
set inverter [odb::dbInst_create $block $inverter_master case_lost_reset_inverter]
set hold_net [odb::dbNet_create $block case_lost_reset_hold]
set data [$flop findITerm D]
$data disconnect
[$inverter findITerm A] connect [[$flop findITerm QN] getNet]
[$inverter findITerm Y] connect $hold_net
$data connect $hold_net
puts "case: [$flop getName] D now holds its own state"
write_verilog $::env(CASE_OUTPUT_NETLIST)
