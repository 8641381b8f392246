# Tool commands

SYNTH_CMD := gatesyn
PNR_EXE := /usr/local/bin/laypnr
SIM_CMD := poppy
EQUIV_CMD := eqcheck

# Synthesis
SYNTH_THREADS ?= 4
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_ENV = SYNTH_TOP=ofe SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DIR=$(SYNTH_DIR) \
	SYNTH_SDC=constraints/ofe_func.sdc SRAM_VIEWS=$(SRAM_VIEWS) \
	TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	RTL_FILES="$(RTL_FILES)" TMPDIR=/tmp
SYNTH_RUN = $(SYNTH_ENV) $(SYNTH_CMD) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(SYNTH_CMD) --version

# Layout
FLOW_ENV = OPENROAD_EXE=$(PNR_EXE)
PNR_RUN = $(PNR_EXE) -exit -no_init
PNR_VERSION = $(PNR_EXE) --version
# Repairs of the routed ECO stage, sourced by flow/eco.tcl
ECO_REPAIR_SCRIPT := tools/eco_repair.tcl

# Extraction for the hand-off views. The router's extraction keeps no result
# for a layout with shorts or opens (RCX-0577) unless told to, and the routed
# layout of revision A has 14,595 such faults.
PNR_EXTRACT_ARGS := -allow_connection_faults
