# Keep the routed database when the router leaves nets unrouted

# The stock route stage stops without writing its database when a net is left
# unrouted, as revision B's overflowing band did (run 019). This hook counts
# those nets, writes the database and ends the stage, so that the later stages
# and the records have a layout. check-route fails on the count printed here.
if {![design_is_routed]} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
  }
  puts "route: $unrouted nets left unrouted, database written for the records"
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit 0
}
