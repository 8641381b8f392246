# Outline from utilization

source $::env(FLOW_DIR)/common.tcl

set db [ord::get_db]
set sram_line [$db findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set sram_flow [$db findMaster sky130_sram_1kbyte_1rw1r_32x256_8]

# Sum the cell area as it will be after the scan swap
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set twin [ofe_scan_twin [$master getName]]
  if {$twin ne ""} { set master [$db findMaster $twin] }
  set cell_area [expr {$cell_area + [ofe_um [$master getWidth]] * [ofe_um [$master getHeight]]}]
}

# Size the SRAMs as placed: line buffers turned, so their LEF height is their width
set line_width [ofe_um [$sram_line getHeight]]
set line_height [ofe_um [$sram_line getWidth]]
set flow_width [ofe_um [$sram_flow getWidth]]
set flow_height [ofe_um [$sram_flow getHeight]]

# Subtract halos inside the core only, since the rows and the flow SRAM stand flush with core edges
set blocked [expr {12 * ($line_width + 2 * $::ofe_halo) * ($line_height + $::ofe_halo) \
  + ($flow_width + $::ofe_halo) * ($flow_height + 2 * $::ofe_halo)}]

# Solve core width * height = cells / 0.52 + blocked, at 3:2
set target_util 0.52
set core_height [expr {sqrt(($cell_area / $target_util + $blocked) / 1.5)}]
set core_width [expr {1.5 * $core_height}]

# Keep the macro rows and the east strip inside revision B's core
set row_span [expr {$::ofe_west_strip + 6 * $line_width + 5 * $::ofe_channel + $::ofe_east_strip}]
set least_die_width [expr {(2 * $::ofe_margin_ew + $row_span) / (1.0 - $::ofe_trim_b)}]
if {$core_width + 2 * $::ofe_margin_ew < $least_die_width} {
  puts "floorplan: warning: 52% gives a die of [format %.1f [expr {$core_width + 2 * $::ofe_margin_ew}]] um,\
    too narrow for the macro rows in revision B; widened to [format %.1f $least_die_width] um"
  set core_width [expr {$least_die_width - 2 * $::ofe_margin_ew}]
  set core_height [expr {$core_width / 1.5}]
}

# Raise the south margin until the south row's top edge lies about 1.1 um above a 6.9 um line
set core_bottom [expr {$::ofe_margin_north + fmod(1.1 - $::ofe_margin_north - $line_height + 6.9 * 200, 6.9)}]
set core_bottom [expr {round($core_bottom * 100) / 100.0}]

# Choose the row count nearest the 3:2 height that puts the north row's top edge,
# the core top, near such a line too. Such counts can lie 18 rows apart, so the
# width then takes up the difference to keep 52%, and the aspect moves by a
# percent or two rather than the utilization by several points.
set ideal_rows [expr {round($core_height / $::ofe_row_height)}]
for {set step 0} {$step < 40} {incr step} {
  set found 0
  foreach rows [list [expr {$ideal_rows - $step}] [expr {$ideal_rows + $step}]] {
    set residue [expr {fmod($core_bottom + $rows * $::ofe_row_height, 6.9)}]
    if {$residue >= 0.8 && $residue <= 1.5} { set found 1; break }
  }
  if {$found} break
}
set core_height [expr {$rows * $::ofe_row_height}]
set core_width [expr {max(($cell_area / $target_util + $blocked) / $core_height, $least_die_width - 2 * $::ofe_margin_ew)}]
set core_width [expr {ceil($core_width / $::ofe_site_width) * $::ofe_site_width}]
set die_width [expr {$core_width + 2 * $::ofe_margin_ew}]
set die_height [expr {$core_bottom + $core_height + $::ofe_margin_north}]

# Take the die from the caller where given (revision B moves the east edge).
# Counts of sites and rows get a millionth of slack before they are rounded
# down, because a height given exactly, such as A's 2125.32 um, divides to
# just under its 766 rows in floating point.
set given [expr {[info exists ::env(OFE_DIE_WIDTH)] && $::env(OFE_DIE_WIDTH) ne ""}]
if {$given} {
  puts "floorplan: revision A die for this netlist [format %.2f $die_width] x [format %.2f $die_height] um, not used"
  set die_width $::env(OFE_DIE_WIDTH)
  set core_width [expr {floor(($die_width - 2 * $::ofe_margin_ew) / $::ofe_site_width + 1e-6) * $::ofe_site_width}]
} else {
  puts "floorplan: revision A die [format %.2f $die_width] x [format %.2f $die_height] um"
}
if {[info exists ::env(OFE_DIE_HEIGHT)] && $::env(OFE_DIE_HEIGHT) ne ""} {
  set die_height $::env(OFE_DIE_HEIGHT)
  set core_height [expr {floor(($die_height - $core_bottom - $::ofe_margin_north) / $::ofe_row_height + 1e-6) * $::ofe_row_height}]
}

set placeable [expr {$core_width * $core_height - $blocked}]
puts "floorplan: scan-inserted cell area [format %.0f $cell_area] um2, placeable [format %.0f $placeable] um2,\
  utilization [format %.1f [expr {100 * $cell_area / $placeable}]]%"
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, core [format %.2f $core_width] x [format %.2f $core_height] um"
if {!$given} {
  puts "floorplan: revision B die width [format %.2f [expr {(1.0 - $::ofe_trim_b) * $die_width}]] um"
}

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $::ofe_margin_ew $core_bottom [expr {$::ofe_margin_ew + $core_width}] [expr {$core_bottom + $core_height}]]
