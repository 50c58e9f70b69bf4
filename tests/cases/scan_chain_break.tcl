# Broken scan chains

# Read a stitched database, break its chains and write a copy. The scan shift simulation
# must fail on it. CASE_FAULT picks the break:
#   swap  SI of the 100th flop of chain 0 and the 300th of chain 1 trade nets, so each
#         scan_out carries the other chain's scan_in
#   cut   SI of the 200th flop of chain 2 is left unconnected
read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]
set fault [expr {[info exists ::env(CASE_FAULT)] ? $::env(CASE_FAULT) : "swap"}]

# Walk a chain from its scan_in to the flop at a position
proc chain_flop {block chain position} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set step 0} {$step <= $position} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { set next $iterm }
    }
    if {$next eq ""} { error "chain $chain ends before flop $position" }
    set inst [$next getInst]
    set net [[$inst findITerm QN] getNet]
  }
  return $inst
}

switch $fault {
  swap {
    set first [[chain_flop $block 0 99] findITerm SI]
    set second [[chain_flop $block 1 299] findITerm SI]
    set first_net [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
    puts "swapped SI of [[$first getInst] getName] and [[$second getInst] getName]"
  }
  cut {
    set scan_input [[chain_flop $block 2 199] findITerm SI]
    $scan_input disconnect
    puts "cut SI of [[$scan_input getInst] getName]"
  }
  default {
    error "CASE_FAULT must be swap or cut, not $fault"
  }
}
write_db $::env(CASE_OUTPUT_DB)
