# Routed timing ECO

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set results $::env(RESULTS_DIR)
set_thread_count 8

# Load both corners, the SRAM views in each
define_corners slow fast
read_liberty -corner slow $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach view [glob $::env(SRAM_VIEWS)/*.lib] {
  read_liberty -corner slow $view
  read_liberty -corner fast $view
}
read_db $::env(STAGE_DB)

# Leave the scan controls free, as the flow does, so that shift paths get hold repair too
set ::env(OFE_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc constraints/ofe_func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Extract each corner with the kit's rules, max at the slow and min at the fast one
proc extract_corners {results} {
  foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $::rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $results/eco_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $results/eco_$corner.spef
  }
}

proc report_slack {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "eco: %s, setup WNS %.3f TNS %.2f ns, hold WNS %.3f ns" $label $setup $tns $hold]
  list $setup $hold
}

# Stop when extraction refuses the layout (it does on shorts), since there
# are then no parasitics to judge or repair against
if {[catch {extract_corners $results} message]} {
  puts "eco: extraction of the routed database failed: $message"
  exit 1
}
lassign [report_slack "routed"] setup hold

# Leave a database that meets timing as it is. Copy the file rather than write
# it again, since extraction has dropped the router's patches from this session.
# The copy gets the current time, because it keeps its source's, which make
# reads as stale.
if {$setup >= 0 && $hold >= 0} {
  file copy -force $::env(STAGE_DB) $::env(ECO_OUT)
  file mtime $::env(ECO_OUT) [clock seconds]
  puts "eco: routed timing met, database kept unchanged"
  exit
}

# Note where every cell stands, to find the ones that repair adds, moves or resizes
foreach inst [[ord::get_db_block] getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair on extracted parasitics, then route the touched nets again
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental
set keep_logic [expr {[info exists ::env(OFE_KEEP_LOGIC)] && $::env(OFE_KEEP_LOGIC) eq "1" \
  ? {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal} : {}}]
# Repair slew and load first: the routed wires of some long nets are slower
# than their estimate, and 96 pins missed the 1 ns slew limit at ss (run 024)
repair_design -verbose
repair_timing -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 -verbose {*}$keep_logic
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins were added, moved or resized, so
# that the router lays them again
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[info exists before($name)] && $before($name) eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $results/eco_drc.rpt -droute_end_iter 30 -verbose 0

# Repeat antenna repair, since rerouted long nets can break the rules again
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $results/eco_drc.rpt -droute_end_iter 30 -verbose 0
}
puts "eco: [check_antennas] nets break antenna rules after the repair"

write_db $::env(ECO_OUT)
puts "eco: wrote $::env(ECO_OUT)"
extract_corners $results
report_slack "after the ECO"
