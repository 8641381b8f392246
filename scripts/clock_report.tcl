# Clock insertion delay and skew

source flow/clock_sinks.tcl

set corner $::env(CLOCK_CORNER)
set latency_min $::env(CLOCK_LATENCY_MIN)
set latency_max $::env(CLOCK_LATENCY_MAX)
set skew_max $::env(CLOCK_SKEW_MAX)
set slew_max $::env(CLOCK_SLEW_MAX)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]

# Read one corner, so that early and late arrivals are that corner's alone
read_liberty $kit/lib/sky130_fd_sc_hd__$corner.lib
foreach view [glob $::env(SRAM_VIEWS)/*.lib] { read_liberty $view }
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
ofe_read_sdc_clock_from_pin constraints/ofe_func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Extract a routed database, else estimate from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  set spef [file rootname $::env(CLOCK_DB)].$corner.spef
  set extract_args [expr {[info exists ::env(PNR_EXTRACT_ARGS)] ? $::env(PNR_EXTRACT_ARGS) : {}}]
  extract_parasitics {*}$extract_args -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
puts "clock_report: [file tail $::env(CLOCK_DB)] at $corner, [expr {$routed ? "extracted" : "placement estimate"}]"

# Take the insertion delay of a pin midway between early and late, which
# removes the 5% derates
proc insertion {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
  expr {($early + $late) / 2.0}
}

# The insertion window binds at the slow corner, the slew limit at the typical
# one. Skew binds at every corner.
set slow [string match ss_* $corner]
set typical [string match tt_* $corner]
set failures 0
foreach clock {clk axil_clk} {
  set groups [dict create flops {} srams {}]
  set slew 0.0
  foreach pin [ofe_clock_sinks $clock] {
    set pin_slew [get_property $pin slew_max]
    if {[string is double -strict $pin_slew]} { set slew [expr {max($slew, $pin_slew)}] }
    set time [insertion $pin]
    if {$time eq ""} {
      puts "clock_report: $clock [get_full_name $pin] has no clock arrival"
      incr failures
      continue
    }
    set group [expr {[string match *sram* [get_property [get_cells -of_objects $pin] ref_name]] ? "srams" : "flops"}]
    dict lappend groups $group $time
  }

  set every [concat [dict get $groups flops] [dict get $groups srams]]
  if {![llength $every]} {
    puts "clock_report: $clock has no sinks FAIL"
    incr failures
    continue
  }
  foreach group {flops srams all} {
    set times [expr {$group eq "all" ? $every : [dict get $groups $group]}]
    if {![llength $times]} continue
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock_report: %-8s %-5s %5d pins, insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
      $clock $group [llength $times] $low $mean $high [expr {$high - $low}]]
  }

  set low [tcl::mathfunc::min {*}$every]
  set high [tcl::mathfunc::max {*}$every]
  set skew [expr {$high - $low}]
  set verdict [expr {$skew <= $skew_max ? "pass" : "FAIL"}]
  puts [format "clock_report: %-8s skew %.3f ns against %.3f, %s" $clock $skew $skew_max $verdict]
  if {$verdict eq "FAIL"} { incr failures }
  if {$slow} {
    set verdict [expr {$low >= $latency_min && $high <= $latency_max ? "pass" : "FAIL"}]
    puts [format "clock_report: %-8s insertion %.3f to %.3f ns against %.2f to %.2f, %s" \
      $clock $low $high $latency_min $latency_max $verdict]
    if {$verdict eq "FAIL"} { incr failures }
  }
  set verdict [expr {!$typical || $slew <= $slew_max ? "pass" : "FAIL"}]
  puts [format "clock_report: %-8s slew at the sinks up to %.3f ns%s" $clock $slew \
    [expr {$typical ? [format " against %.3f, %s" $slew_max $verdict] : ""}]]
  if {$verdict eq "FAIL"} { incr failures }
}

if {$failures} {
  puts "clock_report: $failures misses at $corner"
  exit 1
}
puts "clock_report: every limit met at $corner"
