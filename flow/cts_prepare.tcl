# Clock tree preparation

source $::env(FLOW_DIR)/common.tcl

# Pad tie cells before each legalization, since their neighbours can break npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Take the SRAM clock pins off their nets. The tree builder would otherwise
# give the macros a branch of their own that arrives early, and cts.tcl hangs
# them on the register tree once it stands.
set ::ofe_sram_clock_pins {}
foreach inst [concat [ofe_srams sky130_sram_2kbyte_1rw1r_32x512_8] [ofe_srams sky130_sram_1kbyte_1rw1r_32x256_8]] {
  foreach iterm [$inst getITerms] {
    if {![regexp {^clk\d$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::ofe_sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts_prepare: [llength $::ofe_sram_clock_pins] SRAM clock pins taken off the tree"
