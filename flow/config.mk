# Layout settings

export DESIGN_NAME = ofe
export DESIGN_NICKNAME = ofe
export PLATFORM = sky130hd
export FLOW_DIR = $(PROJECT_ROOT)/flow

# Synthesis
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/ofe.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/ofe_func.sdc
export OFE_SCAN_FREE = 1

# Macros and corners
SRAM_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	$(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
	$(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lib
export ADDITIONAL_GDS = $(SRAM_GDS)/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
	$(SRAM_GDS)/sky130_sram_1kbyte_1rw1r_32x256_8.gds
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 0.15

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# Halos are cut out of the rows (tapcell.tcl); halos here would also make
# the placer keep cells out of the channels, where the capture registers belong
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export OFE_DIE_WIDTH ?=
export OFE_DIE_HEIGHT ?=

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_DENSITY = 0.60
# Cap the target that routability inflation may raise the density to, because no
# part of the band may pass 65% after global placement. Uncapped, it rose to 0.79
# and the east band reached 71%.
export GLOBAL_PLACEMENT_ARGS = -routability_max_density 0.62
export OFE_SCAN_NETLIST = $(WORK_HOME)/ofe_scan.v

# Routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# Reports, which the flow's own stage reports replace
export SKIP_REPORT_METRICS = 1

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
# The tree step repairs nothing itself, because the constraints must be read
# again once the tree stands (cts.tcl does that, then repairs)
export SKIP_CTS_REPAIR_TIMING = 1
# An inverter tree reaches the far rows in fewer, faster stages than the stock
# clkbuf_1 family, whose tree came out over 4.2 ns at the slow corner.
# The slew at the registers is held to 0.18 ns at the slow corner, which keeps
# the typical corner under its 0.15 ns limit once routed: at 0.2 ns, 21 flops
# reached 0.155 ns at the typical corner with extracted wires. With a single aim of 0.25 ns for
# every level the tree builder could not keep it and built for 2.6 times that,
# up to 0.55 ns at the flops. Inner levels may reach 0.3 ns, so that the tree
# needs fewer stages.
export CTS_ARGS = -repair_clock_nets -max_skew 0.25 -max_slew 0.3 -max_sink_slew 0.18 \
	-buf_list {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4}
export OFE_SDC = $(SDC_FILE)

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
