# Repairs of the routed ECO stage (flow/eco.tcl sources this file)
#
# repair_routed_timing repairs on the extracted wires, routes and extracts
# each round again, and takes back a round that costs slack, hold or limits.
# Its first call repairs slew and load, hold and setup; it ended on revision A
# of run 026 with "The rounds end short of the target (setup) ... -all_gains
# makes rounds for any gain" (RCX-0970). The second call repairs setup alone
# with -all_gains, which also routes late nets that went round again, and with
# six rounds, since its first three on revision B each gained and ended with
# "-rounds gives more".
#
# From flow/eco.tcl: keep_logic (repair_timing options that keep revision B's
# logic), extract_args (the slow corner's rules) and route_args.

repair_routed_timing -setup_margin 0.05 -hold_margin 0.05 \
  -extract_args $extract_args -route_args $route_args \
  -repair_args [list -repair_tns 100 {*}$keep_logic]
repair_routed_timing -skip_design -skip_hold -all_gains -rounds 6 -setup_margin 0.05 \
  -extract_args $extract_args -route_args $route_args \
  -repair_args [list -repair_tns 100 {*}$keep_logic]
