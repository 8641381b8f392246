# Final database, DEF and netlist

set results $::env(ORFS_RESULTS)
set final_dir $::env(FINAL_DIR)
read_db $results/5_3_eco.odb

# Fill the rows, then join every supply pin, those of the fillers too
filler_placement sky130_fd_sc_hd__fill_*
check_placement -verbose
global_connect

# Count what the checks see on the final database
set antenna_nets [check_antennas -report_file $final_dir/antennas.rpt]
puts "final: $antenna_nets nets break antenna rules"

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $results/6_final.v
file copy -force $results/6_final.def $final_dir/final.def
file copy -force $results/6_final.v $final_dir/final.v
puts "final: wrote $final_dir/final.def and final.v"
