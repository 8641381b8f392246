# Abstract of the block

set out $::env(HANDOFF_DIR)
set_thread_count $::env(NUM_CORES)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Write the abstract with every used layer blocked over the whole die
set full_lef $out/logs/ofe_full.lef
write_abstract_lef -bloat_occupied_layers $full_lef

# Collect the met5 straps of both supplies
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
      lappend straps [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {[$wire xMin] / $micron}] [expr {[$wire yMin] / $micron}] \
        [expr {[$wire xMax] / $micron}] [expr {[$wire yMax] / $micron}]]
    }
  }
}
if {![llength $straps]} { error "no met5 straps on VDD or VSS" }

# Block met5 only under the straps, so that the chip's grid and wires can use
# the gaps between them. Only the supply straps lie on met5.
set source [open $full_lef]
set lines [split [string trimright [read $source] \n] \n]
close $source
set kept {}
set in_obs 0
set replaced 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
  if {$in_obs && [regexp {^\s*LAYER\s+met5\s*;} $line]} {
    lappend kept $line {*}$straps
    while {[regexp {^\s*RECT\s} [lindex $lines $index+1]]} { incr index }
    incr replaced
    continue
  }
  lappend kept $line
}
if {$replaced != 1} { error "expected one met5 obstruction in $full_lef, found $replaced" }
set target [open $out/ofe.lef w]
puts $target [join $kept \n]
close $target

# Report pins and straps
set signal_pins 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { incr supply_pins } else { incr signal_pins }
}
puts "handoff: ofe.lef with $signal_pins signal and $supply_pins supply pins, met1 to met4 blocked, [llength $straps] met5 straps"
