# Floorplan geometry and scan cells

# Fixed sizes of the floorplan, in um
set ::ofe_halo 10.0
set ::ofe_margin_ew 10.0
set ::ofe_margin_north 20.0
set ::ofe_west_strip 40.0
set ::ofe_channel 84.0
set ::ofe_east_strip 40.0
set ::ofe_flow_gap 158.0
# The flow SRAM stands 158 um above the south row, which centres it in the band.
# With the old 40 um gap, the row's east column and the cells placed in the gap
# shared one strip, and the router left thousands of violations there (run 024).
# The east pins keep the place that the old gap gave them.
set ::ofe_output_pin_gap 40.0
set ::ofe_row_height 2.72
set ::ofe_site_width 0.46
set ::ofe_trim_b 0.03

# Capture register fences: each is half a channel wide and holds the registers of
# four dout pins. One fence along a whole read edge let placement pull every
# register to the end nearest the band, up to 430 um from its pin.
set ::ofe_fence_width 20.0
set ::ofe_fence_margin 6.0
set ::ofe_fence_bits 4

proc ofe_um {dbu} { expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])} }
proc ofe_dbu {um} { expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])} }

# Return the SRAM instances of one master, in index order
proc ofe_srams {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Return the scan twin of a flop master, or an empty string
proc ofe_scan_twin {master_name} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} $master_name -> lib cell]} { return "" }
  set twin ${lib}s$cell
  if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
  return $twin
}

# Tell whether a master is a scan flop, plain (sdfxtp) or with data enable (sedfxtp)
proc ofe_is_scan_flop {master_name} {
  regexp {__s(e)?df} $master_name
}

# Return the flops whose D pins a net reaches, directly or through buffers and inverters
proc capture_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
      continue
    }
    if {$depth == 0} continue
    set outputs [lmap pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set pin } else continue
    }]
    set inputs [lmap pin [$inst getITerms] {
      if {[$pin isInputSignal]} { set pin } else continue
    }]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} continue
    lappend found {*}[capture_flops [[lindex $outputs 0] getNet] [expr {$depth - 1}]]
  }
  lsort -unique $found
}
