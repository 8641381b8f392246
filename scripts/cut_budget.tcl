# Cut budget of the band

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] geometry.tcl]

set database [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/flow/results/sky130hd/ofe/base/3_3_place_gp.odb"}]
set cut_step [expr {[info exists ::env(CUT_STEP)] ? $::env(CUT_STEP) : 200.0}]
set cut_limit 75.0
set density_window 100.0
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$tech getDbUnitsPerMicron])}]

# Spoil the placement when asked, to show that the check can fail
if {[info exists ::env(CUT_SPOIL)]} {
  puts "cut_budget: spoiling the placement with $::env(CUT_SPOIL)"
  source $::env(CUT_SPOIL)
}

proc um {value} { expr {$value / $::micron} }

# Find the line-buffer rows and the band between them
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set middle [um [expr {([$core yMin] + [$core yMax]) / 2}]]
set macros {}
set band_bottom [um [$core yMin]]
set band_top [um [$core yMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$inst getMaster] getName]]
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
  if {[um [$box yMin]] > $middle} {
    set band_top [expr {min($band_top, [um [$box yMin]])}]
  } else {
    set band_bottom [expr {max($band_bottom, [um [$box yMax]])}]
  }
}
if {$band_top <= $band_bottom} {
  puts "cut_budget: FAIL, no band found between the SRAM rows"
  exit 1
}

# Read the track pitches of the routing layers
foreach name {met1 met2 met3 met4} {
  set layer [$tech findLayer $name]
  set pitch($name) [um [$layer getPitch]]
}

# Label each cell with the unit of the nearest register behind it
proc unit_name {name} {
  set name [string map {\\ {}} $name]
  if {![regexp {^([^.]+)\.} $name -> unit]} { return top }
  regsub {\[[0-9]+\]$} $unit {} unit
  return $unit
}
proc cell_unit {inst} {
  global unit_memo
  if {[info exists unit_memo($inst)]} { return $unit_memo($inst) }
  set unit_memo($inst) top
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match "*\.*" [$inst getName]]} {
    return [set unit_memo($inst) [unit_name [$inst getName]]]
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        return [set unit_memo($inst) [cell_unit [$driver getInst]]]
      }
    }
    if {[llength [$net getBTerms]]} { return [set unit_memo($inst) ports] }
  }
  return $unit_memo($inst)
}

# Collect each signal net's pin positions and its unit
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set points {}
  set unit ""
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend points [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[$iterm isOutputSignal]} { set unit [cell_unit [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {$unit eq ""} { set unit ports }
  }
  if {[llength $points] < 2} continue
  set xs [lmap point $points {lindex $point 0}]
  lappend nets [list $unit [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $points]
}
puts "cut_budget: [llength $nets] signal nets on [file tail $database]"

# Measure the cell density of the band in a window around a cut
set rows [lmap row [$block getRows] {
  set box [$row getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  lappend cells [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc density {box} {
  set row_area 0.0
  foreach row $::rows { set row_area [expr {$row_area + [overlap $row $box]}] }
  set cell_area 0.0
  foreach cell $::cells { set cell_area [expr {$cell_area + [overlap $cell $box]}] }
  expr {$row_area > 0 ? $cell_area / $row_area : 1.0}
}

# Horizontal tracks across the band at x: all of met3, and the share of met1
# that the cells leave. Six of a row's eight met1 tracks clear the supply rails.
# The cells' pins and wiring are on li1, but the router reaches every pin
# through met1, so half of met1 is counted as taken where cells stand, and the
# free share is 6/8 of (1 - density / 2).
proc band_tracks {x} {
  global band_bottom band_top macros pitch density_window
  set height [expr {$band_top - $band_bottom}]
  foreach macro $macros {
    lassign $macro mx1 my1 mx2 my2
    if {$x <= $mx1 || $x >= $mx2} continue
    set low [expr {max($my1, $band_bottom)}]
    set high [expr {min($my2, $band_top)}]
    if {$high > $low} { set height [expr {$height - ($high - $low)}] }
  }
  set window [list [expr {$x - $density_window}] $band_bottom [expr {$x + $density_window}] $band_top]
  set fill [density $window]
  set met3 [expr {int($height / $pitch(met3))}]
  set met1 [expr {int($height / $pitch(met1) * 0.75 * (1.0 - $fill / 2))}]
  list $met3 $met1 $fill
}

# Vertical tracks through a channel mouth: met2 over its width, and met4 less the power straps
proc mouth_tracks {x1 x2 y} {
  global pitch block
  set strap_width 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met4"} continue
        set wx1 [um [$wire xMin]]
        set wx2 [um [$wire xMax]]
        if {[um [$wire yMin]] > $y || [um [$wire yMax]] < $y} continue
        set covered [expr {min($wx2, $x2) - max($wx1, $x1)}]
        if {$covered > 0} { set strap_width [expr {$strap_width + $covered + $pitch(met4)}] }
      }
    }
  }
  set width [expr {$x2 - $x1}]
  list [expr {int($width / $pitch(met2))}] [expr {max(0, int(($width - $strap_width) / $pitch(met4)))}]
}

# Tell whether a net has pins on both sides of a band cut at x
proc crosses_band {x low high points} {
  expr {$low < $x && $high > $x}
}

# Tell whether a net has pins both inside a channel, beyond the mouth at y, and outside it
proc crosses_mouth {x1 x2 y north low high points} {
  set inside 0
  set outside 0
  foreach point $points {
    lassign $point px py
    if {$px > $x1 && $px < $x2 && ($north ? $py > $y : $py < $y)} { set inside 1 } else { set outside 1 }
  }
  expr {$inside && $outside}
}

# Count the nets across a cut and sort them by unit
proc count_cut {test args} {
  global nets
  set total 0
  set units [dict create]
  foreach entry $nets {
    lassign $entry unit low high points
    if {![$test {*}$args $low $high $points]} continue
    incr total
    dict incr units $unit
  }
  set top [lrange [lsort -stride 2 -index 1 -integer -decreasing $units] 0 9]
  list $total [join [lmap {name count} $top {format "%s %d" $name $count}] ", "]
}

set misses 0
set worst 0.0
set table {}
lappend table [format "%-22s %6s %6s %6s %7s %7s  %s" cut nets met3 met1 density ratio units]

# Cut the band every step from the core's west edge
for {set x [expr {$core_left + $cut_step}]} {$x < $core_right} {set x [expr {$x + $cut_step}]} {
  lassign [band_tracks $x] met3 met1 fill
  lassign [count_cut crosses_band $x] total units
  set ratio [expr {100.0 * $total / max(1, $met3 + $met1)}]
  set worst [expr {max($worst, $ratio)}]
  set mark [expr {$ratio > $cut_limit ? "MISS" : ""}]
  if {$ratio > $cut_limit} { incr misses }
  lappend table [format "%-22s %6d %6d %6d %6.1f%% %6.1f%% %s %s" "band x=[format %.0f $x]" $total $met3 $met1 [expr {100 * $fill}] $ratio $mark $units]
}

# Cut each channel at its mouth, where it meets the band
foreach row {north south} {
  set boxes {}
  foreach macro $macros {
    lassign $macro mx1 my1 mx2 my2 master
    if {$master ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
    if {($row eq "north") == ($my1 > $middle)} { lappend boxes $macro }
  }
  set boxes [lsort -real -index 0 $boxes]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    set x1 [lindex $left 2]
    set x2 [lindex $right 0]
    set y [expr {$row eq "north" ? $band_top : $band_bottom}]
    lassign [mouth_tracks $x1 $x2 $y] met2 met4
    lassign [count_cut crosses_mouth $x1 $x2 $y [expr {$row eq "north"}]] total units
    set ratio [expr {100.0 * $total / max(1, $met2 + $met4)}]
    set worst [expr {max($worst, $ratio)}]
    set mark [expr {$ratio > $cut_limit ? "MISS" : ""}]
    if {$ratio > $cut_limit} { incr misses }
    lappend table [format "%-22s %6d %6d %6d %7s %6.1f%% %s %s" "mouth $row x=[format %.0f $x1]" $total $met2 $met4 - $ratio $mark $units]
  }
}

puts [join $table "\n"]
puts "cut_budget: band between y = [format %.1f $band_bottom] and [format %.1f $band_top] um; mouths count met2 and met4 in the met3 and met1 columns"
if {$misses} {
  puts [format "cut_budget: FAIL, %d cuts above %.0f%% of their tracks, worst %.1f%%" $misses $cut_limit $worst]
  exit 1
}
puts [format "cut_budget: PASS, worst cut at %.1f%% of its tracks (limit %.0f%%)" $worst $cut_limit]
