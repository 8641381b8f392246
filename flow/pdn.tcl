# Power grid

source $::env(FLOW_DIR)/common.tcl

# Supply connections, SRAMs included
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ofe_um [$core yMin]]
set core_top [ofe_um [$core yMax]]

# Return {net bottom top} of each met4 supply stripe of a placed SRAM, in die coordinates
proc supply_stripes {inst} {
  set stripes {}
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "met4"} continue
        set rect [$box getBox]
        $transform apply $rect
        if {[$rect dx] < [$rect dy]} continue
        lappend stripes [list [$net getName] [ofe_um [$rect yMin]] [ofe_um [$rect yMax]]]
      }
    }
  }
  lsort -unique $stripes
}

# The chip's grid feeds the met5 straps at the west and east die edges, so every
# strap runs to the die boundary. Those ends are the feed points for IR analysis.
define_pdn_grid -name core -voltage_domains CORE -pins met5

# Rails and met4 straps, which pdngen keeps off the SRAMs
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary

# Place met5 straps over each macro row exactly on its SRAMs' turned met4 supply
# stripes. The stripes come in pairs 1.66 um apart, and each pair is drawn as one
# strap set: drawn one strap at a time, the second net of a pair was dropped.
set line_srams [ofe_srams sky130_sram_2kbyte_1rw1r_32x512_8]
set row_stripes {}
foreach inst [list [lindex $line_srams 0] [lindex $line_srams 6]] {
  set stripes [lsort -real -index 1 [supply_stripes $inst]]
  lappend row_stripes {*}$stripes
  foreach {first second} $stripes {
    lassign $first first_net first_bottom first_top
    lassign $second second_net second_bottom second_top
    add_pdn_stripe -grid core -layer met5 -width [expr {$first_top - $first_bottom}] \
      -spacing [expr {$second_bottom - $first_top}] \
      -offset [expr {($first_bottom + $first_top) / 2 - $core_bottom}] -pitch [expr {$core_top - $core_bottom}] \
      -starts_with [expr {$first_net eq "VSS" ? "GROUND" : "POWER"}] -number_of_straps 1 -extend_to_boundary
  }
}
foreach stripe $row_stripes {
  puts "pdn: met5 strap for [lindex $stripe 0] at y [lindex $stripe 1] to [lindex $stripe 2] um"
}

# Fill the band between the rows with a regular met5 pattern. The straps are
# 4 um wide, because the chip feeds them only at the west and east edges: at
# 1.6 um the middle of the band dropped 3.4% on VDD.
set line_height [ofe_um [[[lindex $line_srams 0] getMaster] getWidth]]
set band_bottom [expr {$core_bottom + $line_height + 10.0}]
set band_top [expr {$core_top - $line_height - 10.0}]
set band_pitch 27.2
set band_straps [expr {int(($band_top - $band_bottom) / $band_pitch)}]
add_pdn_stripe -grid core -layer met5 -width 4.0 -pitch $band_pitch \
  -offset [expr {$band_bottom - $core_bottom}] -number_of_straps $band_straps -extend_to_boundary
puts "pdn: $band_straps met5 strap pairs over the band"

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAM supply rings to the met5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {10 10 10 10} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
