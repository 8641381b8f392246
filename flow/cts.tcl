# Clock tree completion and repair

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_sinks.tcl

set block [ord::get_db_block]

# Return the leaf nets under a clock net, reached through buffers and inverters
# and never through a clock gate, that clock rising-edge flops
proc leaf_nets {root} {
  set leaves {}
  set front [list [list $root 0]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net inverted
      set clocks_flops 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match *clkp* $name]} continue
        if {[$master isSequential]} {
          if {[[$iterm getMTerm] getName] eq "CLK"} { set clocks_flops 1 }
          continue
        }
        set outputs {}
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend outputs [$pin getNet] }
        }
        if {[llength $outputs] != 1} continue
        set flip [expr {[string match *inv* $name] ? !$inverted : $inverted}]
        lappend next [list [lindex $outputs 0] $flip]
      }
      if {$clocks_flops && !$inverted} { lappend leaves $net }
    }
    set front $next
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [lrange [$iterm getAvgXY] 1 2] }
  }
  foreach bterm [$net getBTerms] {
    return [lrange [$bterm getFirstPinLocation] 1 2]
  }
  return {0 0}
}

# Drive each SRAM clock pin from its own copy of the nearest leaf driver, so
# that the macros see the flops' stage count. Hung on the leaf net itself, a
# far pin's wire made that leaf's flops the latest of the tree. A copy more
# than 250 um from its pin goes to 100 um from the pin, since the long wire is
# better driven by the level above: placed midway, the corner banks' clk1 pins,
# 630 um from their leaves, saw 0.176 ns of slew at the typical corner.
set hung 0
foreach entry $::ofe_sram_clock_pins {
  lassign $entry iterm root_name
  set leaves [leaf_nets [$block findNet $root_name]]
  if {![llength $leaves]} { error "cts: no leaf net under $root_name" }
  lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $leaves {
    lassign [driver_location $net] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  foreach pin [$best getITerms] {
    if {[$pin isOutputSignal]} { set driver [$pin getInst] }
  }
  foreach pin [$driver getITerms] {
    if {[$pin isInputSignal]} { set input $pin }
  }
  set master [$driver getMaster]
  regsub {_\d+$} [$master getName] _16 largest
  if {[[ord::get_db] findMaster $largest] ne "NULL"} { set master [[ord::get_db] findMaster $largest] }
  set name "[$driver getName]_sram_$hung"
  set copy [odb::dbInst_create $block $master $name]
  lassign [driver_location $best] driver_x driver_y
  if {[ofe_um $best_distance] > 250} {
    set share [expr {100.0 / [ofe_um $best_distance]}]
    $copy setLocation [expr {round($pin_x + ($driver_x - $pin_x) * $share)}] [expr {round($pin_y + ($driver_y - $pin_y) * $share)}]
  } else {
    $copy setLocation {*}[$driver getLocation]
  }
  $copy setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_sram_$hung"]
  $net setSigType CLOCK
  foreach pin [$copy getITerms] {
    if {[$pin isInputSignal]} { $pin connect [$input getNet] }
    if {[$pin isOutputSignal]} { $pin connect $net }
  }
  $iterm connect $net
  puts [format "cts: %s/%s on %s, a copy of %s, driver %.0f um from the pin" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $name [$master getName] [ofe_um $best_distance]]
  incr hung
}
puts "cts: $hung SRAM clock pins hung on the register tree"
global_connect

# Time the tree from the clock pins without derates, at the slow corner's
# nominal delay
set ::clock_tree_built 1
ofe_read_sdc_clock_from_pin $::env(OFE_SDC)
unset_timing_derate
estimate_parasitics -placement

# Return the centre of the insertion delay range of a clock's sinks
proc insertion_centre {sinks} {
  lassign [ofe_arrival_spread $sinks] count low mean high
  expr {($low + $high) / 2.0}
}

# Take a delay cell out again, its loads back on the port net
proc remove_delay_cell {name port_net} {
  set inst [[ord::get_db_block] findInst $name]
  set out_net [[$inst findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# Build a delay section at each root, between the port and the tree. Each
# step tries the slowest cell first and keeps the first that does not carry
# the centre of the insertion range past the target by over 0.1 ns.
set target 3.75
set candidates {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_16}
set delay_cells {}
foreach clock {clk axil_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  set root [lindex [lmap iterm [$port_net getITerms] { $iterm getInst }] 0]
  set location [lmap value [$root getLocation] { ofe_um $value }]
  set sinks [ofe_clock_sinks $clock]
  lassign [ofe_arrival_spread $sinks] count low mean high
  puts "cts: $clock tree alone, $count sinks, insertion [format {%.3f %.3f %.3f} $low $mean $high] ns"
  set centre [insertion_centre $sinks]
  set added 0
  while {$target - $centre > 0.1 && $added < 24} {
    set kept ""
    foreach cell $candidates {
      set inst [insert_buffer -net [get_nets [$port_net getName]] -buffer_cell $cell \
        -buffer_name ${clock}_delay -net_name ${clock}_delay -location $location]
      set name [get_full_name $inst]
      estimate_parasitics -placement
      set trial [insertion_centre $sinks]
      if {$trial <= $target + 0.1} {
        set kept $name
        set centre $trial
        break
      }
      remove_delay_cell $name $port_net
    }
    if {$kept eq ""} break
    lappend delay_cells $kept
    incr added
  }
  estimate_parasitics -placement
  lassign [ofe_arrival_spread $sinks] count low mean high
  puts "cts: $clock delay section of $added cells, insertion [format {%.3f %.3f %.3f} $low $mean $high] ns"
}
if {[llength $delay_cells]} { set_dont_touch [get_cells $delay_cells] }

# Legalize the new cells
detailed_placement
check_placement -verbose

# Read the constraints again with the tree built, so that port budgets count
# from the mean clock arrival, then repair setup and hold at both corners
set ::clock_tree_built 1
source $::env(OFE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
