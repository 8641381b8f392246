# Placement density and SRAM read distances

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] geometry.tcl]

set database [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/flow/results/sky130hd/ofe/base/3_3_place_gp.odb"}]
read_db $database
set block [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set density_limit 65.0
set distance_limit 150.0
set misses 0

proc box_um {box} {
  global micron
  list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]
}

# Find the line-buffer SRAMs and the band between their rows
set north {}
set south {}
set core [box_um [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
  set box [box_um [$inst getBBox]]
  if {[lindex $box 1] > ($core_bottom + $core_top) / 2} { lappend north $box } else { lappend south $box }
}
set north [lsort -real -index 0 $north]
set south [lsort -real -index 0 $south]
set band_bottom [expr {[lindex $south 0 3] + 10}]
set band_top [expr {[lindex $north 0 1] - 10}]

# Name the regions: band thirds and the channels between neighbouring SRAMs
set regions {}
set third [expr {($core_right - $core_left) / 3}]
foreach part {west middle east} index {0 1 2} {
  lappend regions "band $part" [list [expr {$core_left + $index * $third}] $band_bottom [expr {$core_left + ($index + 1) * $third}] $band_top]
}
foreach row {north south} {
  set boxes [set $row]
  for {set index 0} {$index < [llength $boxes] - 1} {incr index} {
    set left [lindex $boxes $index]
    set right [lindex $boxes [expr {$index + 1}]]
    lappend regions "channel $row $index" [list [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $left 3]]
  }
}

# Sum row area and cell area in each region
set rows [lmap row [$block getRows] {box_um [$row getBBox]}]
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lappend cells [box_um [$inst getBBox]]
}
puts [format "%-18s %10s %10s %8s" region rows_um2 cells_um2 density]
dict for {name region} $regions {
  set row_area 0.0
  foreach row $rows { set row_area [expr {$row_area + [overlap $row $region]}] }
  set cell_area 0.0
  foreach cell $cells { set cell_area [expr {$cell_area + [overlap $cell $region]}] }
  set density [expr {$row_area > 0 ? 100 * $cell_area / $row_area : 0.0}]
  set mark [expr {$density > $density_limit ? "MISS" : ""}]
  if {$density > $density_limit} { incr misses }
  puts [format "%-18s %10.0f %10.0f %7.1f%% %s" $name $row_area $cell_area $density $mark]
}


# Measure from each SRAM read pin to its capture registers
puts [format "\n%-40s %6s %6s %10s" sram pins flops worst_um]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set worst 0.0
  set pins 0
  set flops 0
  foreach iterm [$inst getITerms] {
    if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [box_um [$iterm getBBox]] x1 y1 x2 y2
    set pin_x [expr {($x1 + $x2) / 2}]
    set pin_y [expr {($y1 + $y2) / 2}]
    foreach flop [capture_flops [$iterm getNet] 3] {
      lassign [box_um [$flop getBBox]] fx1 fy1 fx2 fy2
      set distance [expr {abs(($fx1 + $fx2) / 2 - $pin_x) + abs(($fy1 + $fy2) / 2 - $pin_y)}]
      set worst [expr {max($worst, $distance)}]
      incr flops
    }
    incr pins
  }
  set mark [expr {$worst > $distance_limit ? "MISS" : ""}]
  if {$worst > $distance_limit} { incr misses }
  puts [format "%-40s %6d %6d %10.1f %s" [$inst getName] $pins $flops $worst $mark]
}

puts "\nmeasure_placement: $misses misses"
if {$misses} { exit 1 }
