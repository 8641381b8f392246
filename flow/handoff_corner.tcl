# Parasitics and timing model of one corner

source flow/clock_sinks.tcl

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set_thread_count $::env(NUM_CORES)

# Read this corner alone. With several loaded, the fast model would carry the
# slow clock-to-output delays and hide hold misses at the chip level.
read_liberty $kit/lib/sky130_fd_sc_hd__$corner.lib
foreach view [glob $::env(SRAM_VIEWS)/*.lib] { read_liberty $view }
read_db $::env(HANDOFF_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Extract with the kit's rules for the corner
set spef $out/ofe_$corner.spef
extract_parasitics {*}$::env(PNR_EXTRACT_ARGS) -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
write_spef $spef
read_spef $spef

# Copy the functional constraints without the driving cells. A driver on the
# clock ports would be counted into the insertion delay and so into every arc,
# and one on the data ports would be counted again by the chip's own timing.
set source [open constraints/ofe_func.sdc]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $lines] - [llength $kept] != 2} { error "expected two set_driving_cell lines in constraints/ofe_func.sdc" }
set model_sdc $out/logs/model_$corner.sdc
set target [open $model_sdc w]
puts $target [join $kept \n]
close $target

# Time the functional mode with the trees built
unset -nocomplain ::env(OFE_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "handoff: %s setup WNS %.3f ns, hold WNS %.3f ns, extracted" $corner $setup_wns $hold_wns]

# Report the insertion delay of each tree, midway between early and late
foreach clock {clk axil_clk} {
  set times {}
  foreach pin [ofe_clock_sinks $clock] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  if {![llength $times]} { error "$clock reaches no register" }
  puts [format "handoff: %s %-8s insertion min %.3f mean %.3f max %.3f ns over %d pins" $corner $clock \
    [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times] [llength $times]]
}

# Write the model
write_timing_model -library_name ofe_$corner $out/ofe_$corner.lib
puts "handoff: wrote ofe_$corner.lib and ofe_$corner.spef"
