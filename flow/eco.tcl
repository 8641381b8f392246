# Routed timing ECO
#
# Repairs setup, hold, slew and load on the extracted routed database. Each
# round of repair is routed and extracted again before it is judged, so that
# buffers are judged on the wires that the router lays for them, and a round
# that costs slack, hold or limits is taken back. The stage then compares its
# result with its input at both corners and hands over the input unchanged if
# the result is slower, misses hold by more, or has more pins over a slew or a
# capacitance limit.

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

# The functional constraints, where sign-off's setup misses lie. The route
# stage has repaired hold with the scan controls free; this stage measures that
# hold too (scan_hold) and keeps it in its comparison.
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

# Worst hold slack with the scan controls free, as the route stage repaired it
proc scan_hold {} {
  set ports [get_ports {test_mode scan_en}]
  unset_case_analysis $ports
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 $ports
  return $hold
}

# Setup and hold slack, the pins over a slew or capacitance limit at either
# corner, and the hold slack with the scan controls free
proc figures {label} {
  set f [dict create \
    setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    hold [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    slew [sta::max_slew_violation_count] \
    cap [sta::max_capacitance_violation_count]]
  dict set f scan_hold [scan_hold]
  puts [format "eco: %s, setup WNS %.3f TNS %.2f ns, hold WNS %.3f ns (scan controls free %.3f ns), %d slew and %d capacitance misses" \
    $label [dict get $f setup] [dict get $f tns] [dict get $f hold] [dict get $f scan_hold] [dict get $f slew] [dict get $f cap]]
  return $f
}

# What makes the result worse than the input: slack lost where the result's is
# negative, and more pins over a limit
proc worse {before after} {
  set faults {}
  foreach kind {setup hold scan_hold} {
    set was [dict get $before $kind]
    set now [dict get $after $kind]
    if {$now < $was && $now < 0} { lappend faults [format "%s %.3f -> %.3f ns" $kind $was $now] }
  }
  foreach kind {slew cap} {
    set was [dict get $before $kind]
    set now [dict get $after $kind]
    if {$now > $was} { lappend faults "$kind misses $was -> $now" }
  }
  return $faults
}

# Hand over the input unchanged. Copy the file rather than write it again,
# since extraction has dropped the router's patches from this session. The
# copy gets the current time, because it keeps its source's, which make reads
# as stale.
proc keep_input {} {
  file copy -force $::env(STAGE_DB) $::env(ECO_OUT)
  file mtime $::env(ECO_OUT) [clock seconds]
}

# Stop when extraction refuses the layout (it does on shorts), since there
# are then no parasitics to judge or repair against
if {[catch {extract_corners $results} message]} {
  puts "eco: extraction of the routed database failed: $message"
  exit 1
}
set before [figures "routed"]

if {[dict get $before setup] >= 0 && [dict get $before hold] >= 0 && [dict get $before scan_hold] >= 0
    && [dict get $before slew] == 0 && [dict get $before cap] == 0} {
  keep_input
  puts "eco: routed timing and limits met, database kept unchanged"
  exit
}

# Repair in rounds, each routed and extracted before it is judged. Revision B
# keeps its logic: repairs only size and buffer.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set keep_logic [expr {[info exists ::env(OFE_KEEP_LOGIC)] && $::env(OFE_KEEP_LOGIC) eq "1" \
  ? {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal} : {}}]
set extract_args [list -ext_model_file $rules_dir/rules.openrcx.sky130A.max.calibre]
set route_args {-droute_end_iter 30 -verbose 0}
source $::env(ECO_REPAIR_SCRIPT)

puts "eco: [check_antennas] nets break antenna rules after the repair"

# Judge the result on both corners extracted anew; a result that cannot be
# extracted counts as worse
set routed_db $results/eco_routed.odb
write_db $routed_db
if {[catch {extract_corners $results} message]} {
  set faults [list "its extraction failed: $message"]
} else {
  set after [figures "repaired and routed"]
  set faults [worse $before $after]
}
if {[llength $faults] > 0} {
  keep_input
  puts "eco: the repaired database is worse than its input ([join $faults {; }]); the input is handed over unchanged"
} else {
  file rename -force $routed_db $::env(ECO_OUT)
  puts "eco: wrote $::env(ECO_OUT)"
}
