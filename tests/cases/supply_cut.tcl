# Cell with its VDD pin cut

# Disconnect the VDD pin of the first flop of a placed database and write a copy.
# The placement check must fail on the unconnected supply pin.
read_db $::env(CASE_SOURCE_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} break
}
[$inst findITerm VDD] disconnect
puts "cut VDD of [$inst getName]"
write_db $::env(CASE_OUTPUT_DB)
