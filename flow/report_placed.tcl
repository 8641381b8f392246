# Placed design: DEF and timing

set results $::env(ORFS_RESULTS)
set out_dir $::env(FLOW_OUT)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

# Read the slow corner, SRAM views last
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view [glob $::env(SRAM_VIEWS)/*.lib] { read_liberty $view }
read_db $results/3_place.odb

# Write the DEF that early sign-off reads
write_def $out_dir/placed.def
puts "report_placed: wrote $out_dir/placed.def"

# Time the functional mode with placement parasitics
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
read_sdc constraints/ofe_func.sdc
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
