# Floorplan and scan targets

set database $::env(CHECK_DB)
set settings $::env(CHECK_SETTINGS)
read_db $database
set block [ord::get_db_block]

# Spoil the database in memory, for the test that shows each check can fail
if {[info exists ::env(CHECK_SPOIL)]} { source $::env(CHECK_SPOIL) }
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set failures 0

proc result {name ok detail} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%-12s %-4s %s" $name [expr {$ok ? "ok" : "FAIL"}] $detail]
}
proc um {dbu} { global micron; expr {$dbu / $micron} }

# Routing layers in the settings, where a later file overrides an earlier one
set layers [dict create]
foreach settings_file $settings {
  set file [open $settings_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*export\s+(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER|MIN_CLK_ROUTING_LAYER)\s*[?:]?=\s*(\S+)} $line -> key value]} {
      dict set layers $key $value
    }
  }
  close $file
}
result layers [expr {[dict exists $layers MIN_ROUTING_LAYER] && [dict exists $layers MAX_ROUTING_LAYER] \
  && [dict get $layers MIN_ROUTING_LAYER] eq "met1" && [dict get $layers MAX_ROUTING_LAYER] eq "met4"}] \
  "signal routing [dict get $layers MIN_ROUTING_LAYER]-[dict get $layers MAX_ROUTING_LAYER] in $settings"

# Macros and their orientations
set core [$block getCoreArea]
set line_srams {}
set flow_srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sky130_sram_2kbyte_1rw1r_32x512_8 { lappend line_srams $inst }
    sky130_sram_1kbyte_1rw1r_32x256_8 { lappend flow_srams $inst }
  }
}
result macros [expr {[llength $line_srams] == 12 && [llength $flow_srams] == 1}] \
  "[llength $line_srams] line-buffer and [llength $flow_srams] flow SRAMs"

proc pin_centre {inst pattern} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set wrong {}
foreach inst $line_srams {
  lassign [pin_centre $inst dout1*] port1_x
  lassign [pin_centre $inst din0*] port0_x
  lassign [pin_centre $inst csb0] - control0_y
  lassign [pin_centre $inst csb1] - control1_y
  set north [expr {[[$inst getBBox] yMin] > $middle}]
  set towards_band [expr {$north ? $control0_y < $control1_y : $control0_y > $control1_y}]
  if {[$inst getOrient] ni {R90 R270 MXR90 MYR90} || $port1_x >= $port0_x || !$towards_band} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
foreach inst $flow_srams {
  if {[$inst getOrient] ne "R0"} { lappend wrong "[$inst getName] [$inst getOrient]" }
}
result orientation [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong ", "] : "turned line buffers with port 1 west, flow SRAM unrotated"}]

# Macros placed, inside the core, on the manufacturing grid and apart
set grid [expr {int(round(0.005 * $micron))}]
set boxes {}
set illegal {}
foreach inst [concat $line_srams $flow_srams] {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  if {![$inst isFixed] || !$inside || !$on_grid} { lappend illegal [$inst getName] }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend illegal "[$inst getName] over $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
result legal [expr {[llength $illegal] == 0}] \
  "[llength $boxes] macros fixed, inside the core, on the grid and apart; faults: [expr {[llength $illegal] ? $illegal : "none"}]"

# Supplies: every power and ground pin of every instance on a supply net
set open_supplies 0
set first_open ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$first_open eq ""} { set first_open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
result supplies [expr {$open_supplies == 0}] \
  "$open_supplies supply pins off a supply net[expr {$open_supplies ? ", first $first_open" : ""}]"

# Resets through the data input only: no flop or latch with an asynchronous set or reset
set async_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {RESET_B SET_B}} { lappend async_flops [$inst getName]; break }
  }
}
result resets [expr {[llength $async_flops] == 0}] \
  "[llength $async_flops] sequential cells with an asynchronous set or reset[expr {[llength $async_flops] ? ", first [lindex $async_flops 0]" : ""}]"

# Halos: no row within 10 um of a macro, and hard blockages over the routing strips
set halo [expr {10 * $micron - 1}]
set intruding 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst [concat $line_srams $flow_srams] {
    set macro [$inst getBBox]
    if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo \
      && [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} { incr intruding }
  }
}
set hard 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { incr hard }
}
result halos [expr {$intruding == 0}] "$intruding row pieces inside a 10 um halo"
result keepouts [expr {$hard >= 2}] "$hard hard placement blockages over the routing strips"

# Utilization of the placeable area: core less the macros grown by their halos
set cell_area 0.0
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$inst isPlaced]} { incr placed_cells }
}
set blocked 0.0
foreach inst [concat $line_srams $flow_srams] {
  set macro [$inst getBBox]
  set x1 [expr {max([$core xMin], [$macro xMin] - 10 * $micron)}]
  set x2 [expr {min([$core xMax], [$macro xMax] + 10 * $micron)}]
  set y1 [expr {max([$core yMin], [$macro yMin] - 10 * $micron)}]
  set y2 [expr {min([$core yMax], [$macro yMax] + 10 * $micron)}]
  set blocked [expr {$blocked + [um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
}
set placeable [expr {[um [$core dx]] * [um [$core dy]] - $blocked}]
set utilization [expr {100 * $cell_area / $placeable}]
set target [expr {[info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : 52}]
if {$placed_cells == 0} {
  result utilization [expr {abs($utilization - $target) <= 2}] [format "%.1f%% of %.0f um2 at floorplan (%s +- 2)" $utilization $placeable $target]
} else {
  result utilization [expr {$utilization >= $target - 2}] [format "%.1f%% of %.0f um2 with placement buffers (%s at floorplan)" $utilization $placeable $target]
}

# Pin sides
set die [$block getDieArea]
set north_channels {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $line_srams] {
  if {[[$inst getBBox] yMin] > $middle} { lappend north_channels [[$inst getBBox] xMin] [[$inst getBBox] xMax] }
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} { lappend misplaced "$name unplaced"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match s_cur_* $name] || [string match s_prv_* $name]} {
    set ok [expr {[$box xMin] == [$die xMin]}]
  } elseif {[string match m_flow_* $name]} {
    set ok [expr {[$box xMax] == [$die xMax]}]
  } else {
    set ok [expr {[$box yMax] == [$die yMax]}]
    set over_channel 0
    foreach {left right} [lrange $north_channels 1 end-1] {
      if {$x > $left && $x < $right} { set over_channel 1 }
    }
    set ok [expr {$ok && $over_channel}]
  }
  if {$layer ni {met2 met3}} { set ok 0 }
  if {!$ok} { lappend misplaced "$name $layer ([um $x], [um $y])" }
}
result pins [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] ", "] : "every port on its edge, met2 or met3"}]

# Return the output pin of a buffer, inverter or delay cell (one signal input, one
# signal output), with 1 where the cell inverts, or nothing for any other cell
proc pass_through {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} { return {} }
  set inputs 0
  set output ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    switch [[$iterm getMTerm] getIoType] {
      INPUT { incr inputs }
      OUTPUT { if {$output ne ""} { return {} }; set output $iterm }
      default { return {} }
    }
  }
  if {$inputs != 1 || $output eq ""} { return {} }
  list $output [regexp {inv} [$master getName]]
}

# Follow a chain net, through buffers and inverter pairs that repair put on it,
# to the next scan flop or lockup latch, or to the chain's scan_out port
proc chain_step {net chain depth {inverted 0}} {
  if {!$inverted} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} { return [list end $bterm] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* $master])} { return [list cell $inst] }
    }
  }
  if {$depth == 0} { return {} }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set through [pass_through [$iterm getInst]]
    if {![llength $through]} continue
    lassign $through output flip
    set output_net [$output getNet]
    if {$output_net eq "NULL"} continue
    set found [chain_step $output_net $chain [expr {$depth - 1}] [expr {$inverted ^ $flip}]]
    if {[llength $found]} { return $found }
  }
  return {}
}

# Scan chains: walk each from scan_in to scan_out
set flops [lmap inst [$block getInsts] {
  if {[regexp {__s(e)?df} [[$inst getMaster] getName]]} { set inst } else continue
}]
set stitched [expr {[[$block findBTerm "scan_in\[0\]"] getNet] ne "NULL" && [llength [[[$block findBTerm "scan_in\[0\]"] getNet] getITerms]] > 0}]
if {!$stitched} {
  puts [format "%-12s %-4s %s" chains - "not stitched in this database ([llength $flops] scan flops)"]
} else {
  set lengths {}
  set seen [dict create]
  set broken {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end ""
    # Allow a deep walk, because repair put eleven buffers and inverters on the
    # lockup latch's hop from the axil_clk flops to the first clk flop
    while {1} {
      lassign [chain_step $net $chain 40] kind item
      if {$kind eq "end"} { set end ok; break }
      if {$kind ne "cell"} break
      if {[regexp {__s(e)?df} [[$item getMaster] getName]]} { dict incr seen [$item getName]; incr length }
      set net [[$item findITerm Q] getNet]
      if {$net eq "NULL" || $length > 100000} break
    }
    if {$end ne "ok"} { lappend broken $chain }
    lappend lengths $length
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  set missing [expr {[llength $flops] - [dict size $seen]}]
  result chains [expr {[llength $broken] == 0 && $missing == 0 && $spread <= 2}] \
    "16 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $missing flops off chains, broken: [expr {[llength $broken] ? $broken : "none"}]"
}

puts "check_floorplan: $failures failures"
if {$failures} { exit 1 }
