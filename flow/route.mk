# Routing settings

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_antennas.tcl
# The overflow still fell by 2 to 4% a round when the stock 30 rounds ended
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -allow_congestion -verbose
# Antennas are repaired with a margin in route_antennas.tcl
export SKIP_ANTENNA_REPAIR = 1

# Detailed route
export DETAILED_ROUTE_END_ITERATION = 40
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Finish
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
