# A bad repair hook for the ECO stage's guard (make eco-guard-bad)
#
# The ECO stage's repairs as they stood up to run 026: repair_design and
# repair_timing on the extracted routed wires, then the wires taken off every
# net that they touched and routed again, with nothing judged after the
# reroute. On run 026's revision A this made setup, slew and load worse, so
# flow/eco.tcl must hand over its input unchanged.

foreach inst [[ord::get_db_block] getInsts] {
  set placed_before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_design
repair_timing -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 {*}$keep_logic
detailed_placement
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[info exists placed_before($name)] && $placed_before($name) eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -droute_end_iter 30 -verbose 0
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas -ratio_margin 30
  detailed_route -droute_end_iter 30 -verbose 0
}
