# Stage timing at one corner

set corner $::env(STAGE_CORNER)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]

# Read the corner's cells, the SRAM views last
read_liberty $kit/lib/sky130_fd_sc_hd__$corner.lib
foreach view [glob $::env(SRAM_VIEWS)/*.lib] { read_liberty $view }
read_db $::env(STAGE_DB)

# Time the functional mode with the tree built
set ::clock_tree_built 1
read_sdc constraints/ofe_func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Extract a routed database with the kit's rules for the corner, else estimate
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  set spef [file rootname $::env(STAGE_DB)].$corner.spef
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $spef
  read_spef $spef
  set parasitics "extracted ($rules rules)"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
# Pins that break a slew or a capacitance limit, the Liberty's or the constraints'
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts [format "stage_timing: %s %s, setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f ns, %s, slew misses %d, capacitance misses %d" \
  [file tail $::env(STAGE_DB)] $corner $setup_wns $setup_tns $hold_wns $hold_tns $parasitics $slew_misses $cap_misses]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3
