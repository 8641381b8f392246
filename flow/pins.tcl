# Pin placement

source $::env(FLOW_DIR)/common.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [ofe_um [$core xMin]]
set core_bottom [ofe_um [$core yMin]]
set core_top [ofe_um [$core yMax]]
set die_right [ofe_um [$die xMax]]
set die_top [ofe_um [$die yMax]]
set line_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set flow_master [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set line_width [ofe_um [$line_master getHeight]]
set line_height [ofe_um [$line_master getWidth]]

# Return the block ports whose names match any pattern, buses in bit order
proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  lsort -dictionary $names
}

# Spread pins evenly over a span of one edge
proc spread {names edge layer low high} {
  set count [llength $names]
  set step [expr {($high - $low) / max($count, 1)}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $::die_right_edge $along] }
      north { set location [list $along $::die_top_edge] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend ::placed_pins $name
    incr index
  }
  puts "pins: [llength $names] on the $edge edge, $layer, [format %.1f $low] to [format %.1f $high] um"
}
set ::placed_pins {}
set ::die_right_edge $die_right
set ::die_top_edge $die_top

# Band between the macro rows, clear of their halos
set band_low [expr {$core_bottom + $line_height + $::ofe_halo}]
set band_high [expr {$core_top - $line_height - $::ofe_halo}]

# Put the input streams on the west edge, in the middle of the band
set margin [expr {0.1 * ($band_high - $band_low)}]
spread [ports s_cur_* s_prv_*] west met3 [expr {$band_low + $margin}] [expr {$band_high - $margin}]

# Put the flow output on the east edge, in the band's upper part
set output_low [expr {$core_bottom + $line_height + $::ofe_output_pin_gap + [ofe_um [$flow_master getHeight]] + $::ofe_halo}]
spread [ports m_flow_*] east met3 [expr {$output_low + 5}] [expr {$band_high - 5}]

# Put the north pins above the five channels, clear of the halos, with the clocks in the middle one
set channel_groups [list \
  [ports s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_wready] \
  [ports s_axil_awaddr* s_axil_awvalid s_axil_awready s_axil_b* s_axil_araddr* s_axil_arvalid s_axil_arready irq] \
  [list rst_n test_mode clk axil_clk scan_en axil_rst_n] \
  [ports s_axil_rdata* s_axil_rresp* s_axil_rvalid s_axil_rready] \
  [ports scan_in* scan_out*]]
for {set channel 0} {$channel < 5} {incr channel} {
  set left [expr {$core_left + $::ofe_west_strip + ($channel + 1) * $line_width + $channel * $::ofe_channel}]
  set names [lindex $channel_groups $channel]
  set width [expr {min($::ofe_channel - 2 * $::ofe_halo, 0.92 * [llength $names])}]
  set centre [expr {$left + $::ofe_channel / 2}]
  spread $names north met2 [expr {$centre - $width / 2}] [expr {$centre + $width / 2}]
}

# Stop on any port left without a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $::placed_pins} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins: no place for [join $unplaced]" }
