# Simulation in four states, with assertions

SIM_DIR := build/sim
SIM_THREADS ?= 4
SIM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_LIBS := $(SIM_KIT)/primitives.v $(SIM_KIT)/sky130_fd_sc_hd.v $(wildcard tb/models/*.v)
SIM_OPTIONS := -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --top ofe_tb --threads $(SIM_THREADS)
SIM_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: sim sim-assert-bad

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

# Show that the warped-fetch assertion can fail: a copy of the pool that expects
# the pixels one cycle early must stop the run with a failed assertion
sim-assert-bad:
	@mkdir -p $(SIM_DIR)/assert_bad
	sed 's/\$$past(flow_read, 5)/$$past(flow_read, 4)/' rtl/ofe_linebuf.sv > $(SIM_DIR)/assert_bad/ofe_linebuf.sv
	@cmp -s rtl/ofe_linebuf.sv $(SIM_DIR)/assert_bad/ofe_linebuf.sv && { echo "sim-assert-bad: the assertion's latency was not found"; exit 1; } || true
	! $(SIM_CMD) sim $(SIM_OPTIONS) $(SIM_LIBS) $(filter-out rtl/ofe_linebuf.sv,$(RTL_FILES)) \
	  $(SIM_DIR)/assert_bad/ofe_linebuf.sv tb/ofe_tb.sv +test=narrow +period_ns=10 > $(SIM_DIR)/assert_bad.log 2>&1
	grep -q "concurrent assertion failed" $(SIM_DIR)/assert_bad.log
	@echo "sim-assert-bad: the assertion failed on the bad copy, as it must"
