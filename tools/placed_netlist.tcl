# Netlist of a placed database

read_db $::env(PLACED_DB)
write_verilog $::env(PLACED_NETLIST)
puts "placed_netlist: wrote $::env(PLACED_NETLIST) from $::env(PLACED_DB)"
