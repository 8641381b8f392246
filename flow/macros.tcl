# Macro placement

source $::env(FLOW_DIR)/common.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ofe_um [$core xMin]]
set core_right [ofe_um [$core xMax]]
set core_bottom [ofe_um [$core yMin]]
set core_top [ofe_um [$core yMax]]
set die [$block getDieArea]

set line_srams [ofe_srams sky130_sram_2kbyte_1rw1r_32x512_8]
set flow_srams [ofe_srams sky130_sram_1kbyte_1rw1r_32x256_8]
if {[llength $line_srams] != 12 || [llength $flow_srams] != 1} {
  error "macros: expected 12 line-buffer SRAMs and 1 flow SRAM, found [llength $line_srams] and [llength $flow_srams]"
}

# Return the centre of a group of pins of a placed instance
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

# Find the turned orientation with port 1 (dout1) west of port 0 (din0), and the
# port-0 control pins (csb0) towards the band: south of csb1 in the north row, north of it in the south row
proc line_orientation {inst row} {
  foreach orient {R90 R270 MXR90 MYR90} {
    $inst setOrient $orient
    $inst setLocation 0 0
    lassign [pin_centre $inst dout1*] port1_x
    lassign [pin_centre $inst din0*] port0_x
    lassign [pin_centre $inst csb0] - control0_y
    lassign [pin_centre $inst csb1] - control1_y
    if {$port1_x >= $port0_x} continue
    if {$row eq "north" && $control0_y < $control1_y} { return $orient }
    if {$row eq "south" && $control0_y > $control1_y} { return $orient }
  }
  error "macros: no orientation of [$inst getName] meets the pin sides"
}

proc place_fixed {inst orient x y} {
  $inst setOrient $orient
  $inst setLocation [ofe_dbu $x] [ofe_dbu $y]
  $inst setPlacementStatus FIRM
  puts "macros: [$inst getName] $orient at ([format %.2f $x], [format %.2f $y])"
}

# Place the line buffers in two rows of six, flush with the north and south core edges
set sample [lindex $line_srams 0]
set line_width [ofe_um [[$sample getMaster] getHeight]]
set line_height [ofe_um [[$sample getMaster] getWidth]]
set north_orient [line_orientation $sample north]
set south_orient [line_orientation $sample south]
# The south row runs east to west, so that the banks form a ring and neighbours
# in the read rotation stand side by side
for {set column 0} {$column < 6} {incr column} {
  set x [expr {$core_left + $::ofe_west_strip + $column * ($line_width + $::ofe_channel)}]
  set x [expr {round($x / 0.005) * 0.005}]
  place_fixed [lindex $line_srams $column] $north_orient $x [expr {$core_top - $line_height}]
  place_fixed [lindex $line_srams [expr {11 - $column}]] $south_orient $x $core_bottom
}
set east_column_x $x

# Place the flow SRAM unrotated over the south row's east column, its port-0 edge
# facing the row. Flush with the core's east edge it closed in the logic south of it.
set flow [lindex $flow_srams 0]
set flow_width [ofe_um [[$flow getMaster] getWidth]]
set flow_x $east_column_x
set flow_gap [expr {[info exists ::env(OFE_FLOW_GAP)] && $::env(OFE_FLOW_GAP) ne "" ? $::env(OFE_FLOW_GAP) : $::ofe_flow_gap}]
set flow_y [expr {$core_bottom + $line_height + $flow_gap}]
place_fixed $flow R0 $flow_x $flow_y
lassign [pin_centre $flow din0*] - port0_y
lassign [pin_centre $flow dout1*] - port1_y
if {$port0_y > $port1_y} { error "macros: the flow SRAM's port-0 edge does not face south" }

# Keep cells out of the routing strips between the rows and the north and south die edges
set row_left [ofe_dbu [expr {$core_left + $::ofe_west_strip - $::ofe_halo}]]
set row_right [ofe_dbu [expr {$core_left + $::ofe_west_strip + 6 * $line_width + 5 * $::ofe_channel + $::ofe_halo}]]
odb::dbBlockage_create $block $row_left [$core yMax] $row_right [$die yMax]
odb::dbBlockage_create $block $row_left [$die yMin] $row_right [$core yMin]
puts "macros: hard placement blockages over the north and south routing strips"
