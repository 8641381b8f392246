# Capture register fences

source $::env(FLOW_DIR)/common.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [ofe_dbu $::ofe_row_height]
set site_width [ofe_dbu $::ofe_site_width]
set fence_margin [ofe_dbu $::ofe_fence_margin]


# Snap a coordinate down to the grid of the core's sites or rows
proc snap {value origin pitch} {
  expr {$origin + ($value - $origin) / $pitch * $pitch}
}

# Return the fence's extent across the edge {low high}, a strip beside the macro's halo
proc across_edge {side macro core} {
  set halo [ofe_dbu $::ofe_halo]
  set site_width [ofe_dbu $::ofe_site_width]
  set row_height [ofe_dbu $::ofe_row_height]
  set width [ofe_dbu $::ofe_fence_width]
  switch $side {
    east  { set low [snap [expr {[$macro xMax] + $halo + $site_width - 1}] [$core xMin] $site_width]
            set high [expr {$low + $width / $site_width * $site_width}] }
    west  { set high [snap [expr {[$macro xMin] - $halo}] [$core xMin] $site_width]
            set low [expr {$high - $width / $site_width * $site_width}] }
    north { set low [snap [expr {[$macro yMax] + $halo + $row_height - 1}] [$core yMin] $row_height]
            set high [expr {$low + $width / $row_height * $row_height}] }
    south { set high [snap [expr {[$macro yMin] - $halo}] [$core yMin] $row_height]
            set low [expr {$high - $width / $row_height * $row_height}] }
  }
  list $low $high
}

# Fence the capture registers of each read port beside their dout pins
set fences 0
set members 0
set srams [concat [ofe_srams sky130_sram_2kbyte_1rw1r_32x512_8] [ofe_srams sky130_sram_1kbyte_1rw1r_32x256_8]]
foreach inst $srams {
  set macro [$inst getBBox]
  set macro_index [lsearch $srams $inst]
  foreach port {0 1} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {![regexp {^dout(\d)\[(\d+)\]$} [[$iterm getMTerm] getName] -> pin_port bit]} continue
      if {$pin_port != $port || [$iterm getNet] eq "NULL"} continue
      lappend pins [list $bit $iterm]
    }
    set pins [lsort -integer -index 0 $pins]
    if {![llength $pins]} continue

    # Find the macro edge that holds the pins
    lassign [[lindex $pins 0 1] getAvgXY] - pin_x pin_y
    set gaps [dict create \
      west [expr {$pin_x - [$macro xMin]}] east [expr {[$macro xMax] - $pin_x}] \
      south [expr {$pin_y - [$macro yMin]}] north [expr {[$macro yMax] - $pin_y}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    set vertical [expr {$side in {east west}}]
    lassign [across_edge $side $macro $core] low high
    set limits [expr {$vertical ? [list [$core xMin] [$core xMax]] : [list [$core yMin] [$core yMax]]}]
    if {$low < [lindex $limits 0] || $high > [lindex $limits 1]} {
      error "regions: no room for the port $port fences of [$inst getName] inside the core"
    }

    # Cut the edge into groups of pins, each with a fence as long as its pins
    set grid_origin [expr {$vertical ? [$core yMin] : [$core xMin]}]
    set grid_pitch [expr {$vertical ? $row_height : $site_width}]
    set edge_limits [expr {$vertical ? [list [$core yMin] [$core yMax]] : [list [$core xMin] [$core xMax]]}]
    set spans {}
    for {set first 0} {$first < [llength $pins]} {incr first $::ofe_fence_bits} {
      set along {}
      set flops {}
      foreach pair [lrange $pins $first [expr {$first + $::ofe_fence_bits - 1}]] {
        set box [[lindex $pair 1] getBBox]
        lappend along {*}[expr {$vertical ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
        lappend flops {*}[capture_flops [[lindex $pair 1] getNet] 3]
      }
      set flops [lsort -unique $flops]
      if {![llength $flops]} continue
      set start [expr {max([lindex $edge_limits 0], [tcl::mathfunc::min {*}$along] - $fence_margin)}]
      set end [expr {min([lindex $edge_limits 1], [tcl::mathfunc::max {*}$along] + $fence_margin)}]
      lappend spans [list $start $end [expr {$first / $::ofe_fence_bits}] $flops]
    }

    # Split neighbouring fences midway where their margins meet, since a flop
    # in the overlap of two exclusive fences is illegal in both
    set spans [lsort -integer -index 0 $spans]
    for {set index 1} {$index < [llength $spans]} {incr index} {
      set before [lindex $spans [expr {$index - 1}] 1]
      set start [lindex $spans $index 0]
      if {$before <= $start} continue
      set middle_point [snap [expr {($before + $start) / 2}] $grid_origin $grid_pitch]
      lset spans [expr {$index - 1}] 1 $middle_point
      lset spans $index 0 $middle_point
    }

    set placed 0
    foreach span $spans {
      lassign $span start end group_index flops
      set start [snap $start $grid_origin $grid_pitch]
      set end [snap $end $grid_origin $grid_pitch]
      set box [expr {$vertical ? [list $low $start $high $end] : [list $start $low $end $high]}]
      set name "capture_${macro_index}_${port}_${group_index}"
      set region [odb::dbRegion_create $block $name]
      $region setRegionType EXCLUSIVE
      odb::dbBox_create $region {*}$box
      set group [odb::dbGroup_create $region $name]
      foreach flop $flops { $group addInst $flop }
      incr fences
      incr placed [llength $flops]
    }
    incr members $placed
    puts "regions: [$inst getName] port $port, $placed flops fenced on its $side edge"
  }
}
puts "regions: $members capture registers in $fences fences"

# Keep free logic out of the strips beside the macro rows, around the fences.
# Logic placed there pulled several hundred nets through each channel mouth.
proc fence_boxes {} {
  set boxes {}
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc block_around_fences {x1 y1 x2 y2 fences} {
  set edges [list $x1 $x2]
  foreach fence $fences {
    lassign $fence fx1 fy1 fx2 fy2
    if {$fx2 <= $x1 || $fx1 >= $x2 || $fy2 <= $y1 || $fy1 >= $y2} continue
    lappend edges [expr {max($fx1, $x1)}] [expr {min($fx2, $x2)}]
  }
  set edges [lsort -integer -unique $edges]
  set count 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach fence $fences {
      lassign $fence fx1 fy1 fx2 fy2
      if {$fx1 >= $right || $fx2 <= $left || $fy2 <= $y1 || $fy1 >= $y2} continue
      lappend spans [list [expr {max($fy1, $y1)}] [expr {min($fy2, $y2)}]]
    }
    set bottom $y1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $bottom} {
        [odb::dbBlockage_create [ord::get_db_block] $left $bottom $right $low] setSoft
        incr count
      }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $y2} {
      [odb::dbBlockage_create [ord::get_db_block] $left $bottom $right $y2] setSoft
      incr count
    }
  }
  return $count
}

set fences [fence_boxes]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set blockages 0
foreach row {north south} {
  set macros {}
  foreach inst [ofe_srams sky130_sram_2kbyte_1rw1r_32x512_8] {
    set box [$inst getBBox]
    if {($row eq "north") == ([$box yMin] > $middle)} { lappend macros [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
  }
  set macros [lsort -integer -index 0 $macros]
  lassign [lindex $macros 0] first_left - y1 y2
  incr blockages [block_around_fences [$core xMin] $y1 $first_left $y2 $fences]
  foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
    incr blockages [block_around_fences [lindex $left 1] $y1 [lindex $right 0] $y2 $fences]
  }
  set last_right [lindex $macros end 1]
  set strip_right [expr {$last_right + [ofe_dbu [expr {$::ofe_halo + $::ofe_east_strip}]]}]
  incr blockages [block_around_fences $last_right $y1 $strip_right $y2 $fences]
}
puts "regions: $blockages soft blockages beside the macro rows"
