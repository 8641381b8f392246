# Simulation in four states, with assertions

SIM_DIR := build/sim
SIM_THREADS ?= 4
SIM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_LIBS := $(SIM_KIT)/primitives.v $(SIM_KIT)/sky130_fd_sc_hd.v $(wildcard tb/models/*.v)
SIM_OPTIONS := -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --top ofe_tb --threads $(SIM_THREADS)
SIM_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: sim sim-assert-bad sim-order-bad

# Run every bench run; each must end in BENCH PASS with no failed assertion
sim:
	@mkdir -p $(SIM_DIR)
	@failed=0; for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/$$(echo $$run | tr -d '+' | tr '=,' '-_').log; \
	  $(SIM_CMD) sim $(SIM_OPTIONS) $(SIM_LIBS) $(RTL_FILES) tb/ofe_tb.sv $$(echo $$run | tr ',' ' ') +period_ns=10 \
	    > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 20 $$log | grep -c '^BENCH PASS')" -eq 1 ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "sim: $$run passed"; else echo "sim: $$run FAILED (exit $$status, $$log)"; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0

# Run the narrow case on a copy of the pool spoiled by a sed expression: the
# simulator must stop the run with the named assertion failed
define sim_spoiled
	@mkdir -p $(SIM_DIR)/$(1)
	sed '$($(2))' rtl/ofe_linebuf.sv > $(SIM_DIR)/$(1)/ofe_linebuf.sv
	@cmp -s rtl/ofe_linebuf.sv $(SIM_DIR)/$(1)/ofe_linebuf.sv && { echo "$@: the line to spoil was not found"; exit 1; } || true
	! $(SIM_CMD) sim $(SIM_OPTIONS) $(SIM_LIBS) $(filter-out rtl/ofe_linebuf.sv,$(RTL_FILES)) \
	  $(SIM_DIR)/$(1)/ofe_linebuf.sv tb/ofe_tb.sv +test=narrow +period_ns=10 > $(SIM_DIR)/$(1).log 2>&1
	grep -q "ofe_linebuf.sv:$$(grep -n 'assert property ($(3))' rtl/ofe_linebuf.sv | cut -d: -f1): .*concurrent assertion failed" $(SIM_DIR)/$(1).log
	@echo "$@: assertion $(3) failed on the bad copy, as it must"
endef

# Show that the warped-fetch assertion can fail: a copy of the pool that expects
# the pixels one cycle early
ASSERT_BAD_SED = s/\$$past(flow_read, 5)/$$past(flow_read, 4)/
sim-assert-bad:
	$(call sim_spoiled,assert_bad,ASSERT_BAD_SED,warp_latency)

# Show that the port-0 order assertion can fail: a copy of the pool that serves
# fine writes, then coarse writes, then read-backs
ORDER_BAD_SED = s/channel = 2 \* ((rank + 2) % 3)/channel = 2 * rank/
sim-order-bad:
	$(call sim_spoiled,order_bad,ORDER_BAD_SED,port0_order)
