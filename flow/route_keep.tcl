# Keep the routed database when the router leaves nets open

# The stock route stage stops without writing its database when a net's wire
# does not reach all its pins, as in revision B's overflowing band (run 019).
# This hook names each such net (one warning ODB-9630 a net), writes the
# database and ends the stage, so that the later stages and the records have a
# layout. check-route counts those warnings and fails on any.
if {![design_is_routed]} {
  design_is_routed -verbose
  puts "route: nets left open, one warning ODB-9630 each above; database written for the records"
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit 0
}
