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

# Routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# Reports, which the flow's own stage reports replace
export SKIP_REPORT_METRICS = 1

# Stage settings, each file hashed only by its own stage and the ones after it
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
