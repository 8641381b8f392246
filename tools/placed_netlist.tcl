# Netlist of a layout database for the equivalence checker, with the clock
# tree's copies of clock gates folded back into their originals

read_db $::env(PLACED_DB)
if {[info exists ::env(MERGE_SPOIL)]} {
  puts "placed_netlist: spoiling the database with $::env(MERGE_SPOIL)"
  source $::env(MERGE_SPOIL)
}
source [file join [file dirname [info script]] merge_gate_copies.tcl]
write_verilog $::env(PLACED_NETLIST)
puts "placed_netlist: wrote $::env(PLACED_NETLIST) from $::env(PLACED_DB)"
