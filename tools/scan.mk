# Scan shift and reset simulations in four states

SCAN_DIR := build/scan$(VARIANT_SUFFIX)
XCHECK_DIR := build/xcheck
SCAN_DB ?= $(ORFS_RESULTS)/5_2_route.odb
SCAN_STITCH_LOG ?= $(LAYOUT_DIR)/place_run.log
SCAN_DEPENDS ?= $(ORFS_RESULTS)/5_2_route.odb
XCHECK_NETLIST ?= $(SYNTH_DIR)/ofe.v
SCAN_SIM = $(SIM_CMD) sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --threads $(SIM_THREADS) $(SIM_LIBS)

.PHONY: scan-sim scan-sim-bad scan-netlist xcheck xcheck-bad

# Write the netlist of the routed (or placed) database, with the stitched chains
scan-netlist: $(SCAN_DEPENDS)
	@test -f $(SCAN_DB) || { echo "scan: no database $(SCAN_DB)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	PLACED_DB=$(SCAN_DB) PLACED_NETLIST=$(SCAN_DIR)/ofe_layout.v $(PNR_RUN) tools/placed_netlist.tcl \
	  > $(SCAN_DIR)/layout_netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/layout_netlist.log; exit 1; }
	@tail -1 $(SCAN_DIR)/layout_netlist.log

# Shift one netlist and keep the exit status in NAME.status. The chain lengths
# come from the stitcher's log, not from the netlist, so that a netlist whose
# chains were changed is held to the lengths that were stitched.
define scan_run
	@lengths=$$(sed -n 's/^scan_stitch: chain \([0-9]*\), \([0-9]*\) flops.*/+length\1=\2/p' $(SCAN_STITCH_LOG)); \
	  test $$(echo "$$lengths" | wc -w) -eq 16 \
	    || { echo "scan: $(SCAN_STITCH_LOG) does not give 16 chain lengths"; echo 2 > $(SCAN_DIR)/$(1).status; exit 1; }; \
	  echo "scan: shifting $(2)"; \
	  start=$$(date +%s); \
	  set -o pipefail; \
	  { $(SCAN_SIM) --top ofe_scan_tb $(2) tests/scan/ofe_scan_tb.sv $$lengths 2>&1; echo $$? > $(SCAN_DIR)/$(1).status; } \
	    | tee $(SCAN_DIR)/$(1).log | grep -E '^(scan|SCAN)'; \
	  echo "scan: $(1) took $$(( $$(date +%s) - start )) s, exit $$(cat $(SCAN_DIR)/$(1).status)"
endef

# Every chain of the routed netlist must shift its patterns through
scan-sim: scan-netlist
	$(call scan_run,layout,$(SCAN_DIR)/ofe_layout.v)
	@test "$$(cat $(SCAN_DIR)/layout.status)" = 0 && tail -n 5 $(SCAN_DIR)/layout.log | grep -q '^SCAN PASS' \
	  || { echo "scan-sim: FAILED, see $(SCAN_DIR)/layout.log"; exit 1; }
	@echo "scan-sim: every chain passed"

# Show that the check fails on a netlist with two links swapped and on one with a link cut
scan-sim-bad: scan-netlist
	tclsh tests/scan/break_chain.tcl $(SCAN_DIR)/ofe_layout.v $(SCAN_DIR)/ofe_swapped.v swap
	tclsh tests/scan/break_chain.tcl $(SCAN_DIR)/ofe_layout.v $(SCAN_DIR)/ofe_cut.v cut
	-$(call scan_run,swapped,$(SCAN_DIR)/ofe_swapped.v)
	-$(call scan_run,cut,$(SCAN_DIR)/ofe_cut.v)
	@for name in swapped cut; do \
	  if [ "$$(cat $(SCAN_DIR)/$$name.status)" = 1 ] && grep -q '^SCAN FAIL' $(SCAN_DIR)/$$name.log; then \
	    echo "scan-sim-bad: the $$name netlist failed, as it must"; \
	  else echo "scan-sim-bad: the $$name netlist was not caught (exit $$(cat $(SCAN_DIR)/$$name.status))"; exit 1; fi; \
	done

# Run the reset check on a list of sources and keep the exit status in NAME.status
define xcheck_run
	@mkdir -p $(XCHECK_DIR)
	@echo "xcheck: $(1) from an unknown start"
	@start=$$(date +%s); \
	  set -o pipefail; \
	  { $(SCAN_SIM) --top ofe_xcheck_tb $(2) tests/xcheck/ofe_xcheck_tb.sv 2>&1; echo $$? > $(XCHECK_DIR)/$(1).status; } \
	    | tee $(XCHECK_DIR)/$(1).log | grep -E '^(xcheck|XCHECK)'; \
	  echo "xcheck: $(1) took $$(( $$(date +%s) - start )) s, exit $$(cat $(XCHECK_DIR)/$(1).status)"
endef

xcheck_passed = test "$$(cat $(XCHECK_DIR)/$(1).status)" = 0 && tail -n 5 $(XCHECK_DIR)/$(1).log | grep -q '^XCHECK PASS'

# No control output may be unknown after reset, in the RTL or the synthesized netlist
xcheck: $(XCHECK_NETLIST)
	-$(call xcheck_run,rtl,$(RTL_FILES))
	-$(call xcheck_run,netlist,$(XCHECK_NETLIST))
	@failed=0; \
	  $(call xcheck_passed,rtl) || { echo "xcheck: the RTL FAILED, see $(XCHECK_DIR)/rtl.log"; failed=1; }; \
	  $(call xcheck_passed,netlist) || { echo "xcheck: the netlist FAILED, see $(XCHECK_DIR)/netlist.log"; failed=1; }; \
	  test $$failed = 0 && echo "xcheck: the RTL and the netlist passed"

# Show that the check fails on a copy of the RTL in which s_axil_bvalid has no reset
xcheck-bad:
	@mkdir -p $(XCHECK_DIR)/bad
	sed "/^      s_axil_bvalid <= 1'b0;$$/d" rtl/ofe_regs.sv > $(XCHECK_DIR)/bad/ofe_regs.sv
	@test $$(diff rtl/ofe_regs.sv $(XCHECK_DIR)/bad/ofe_regs.sv | grep -c '^<') -eq 1 \
	  || { echo "xcheck-bad: the reset of s_axil_bvalid was not found"; exit 1; }
	-$(call xcheck_run,bad,$(filter-out rtl/ofe_regs.sv,$(RTL_FILES)) $(XCHECK_DIR)/bad/ofe_regs.sv)
	@test "$$(cat $(XCHECK_DIR)/bad.status)" = 1 && grep -q '^xcheck: s_axil_bvalid  *unknown' $(XCHECK_DIR)/bad.log \
	  || { echo "xcheck-bad: s_axil_bvalid without its reset was not caught"; exit 1; }
	@echo "xcheck-bad: s_axil_bvalid without its reset was caught, as it must be"
