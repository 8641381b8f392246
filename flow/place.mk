# Placement settings

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_DENSITY = 0.60
# Cap the target that routability inflation may raise the density to, because no
# part of the band may pass 65% after global placement. Uncapped, it rose to 0.79
# and the east band reached 71%.
export GLOBAL_PLACEMENT_ARGS = -routability_max_density 0.62
export OFE_SCAN_NETLIST = $(WORK_HOME)/ofe_scan.v
