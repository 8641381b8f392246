# Hand-off views

HANDOFF_DIR = build/handoff/$(VARIANT)
HANDOFF_BAD_DIR = build/handoff/$(VARIANT)_bad
HANDOFF_DB = $(ORFS_RESULTS)/6_final.odb
HANDOFF_MODES := func shift
HANDOFF_VIEWS = $(HANDOFF_DIR)/ofe.gds $(HANDOFF_DIR)/ofe.lef $(HANDOFF_DIR)/ofe.v \
	$(foreach corner,$(CORNER_NAMES),$(HANDOFF_DIR)/ofe_$(corner).lib $(HANDOFF_DIR)/ofe_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/ofe_$(mode).sdc)
HANDOFF_ENV = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) SRAM_VIEWS=$(SRAM_VIEWS) \
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) NUM_CORES=$(NUM_CORES) PNR_EXTRACT_ARGS="$(PNR_EXTRACT_ARGS)"

# Run the hand-off check on the views in a folder
CHECK_HANDOFF = CHECK_VIEWS=$(1) CHECK_DEF=$(FINAL_DIR)/final.def CHECK_CORNERS="$(CORNER_NAMES)" \
	CHECK_MODES="$(HANDOFF_MODES)" SRAM_VIEWS=$(SRAM_VIEWS) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	NUM_CORES=$(NUM_CORES) $(PNR_RUN) scripts/check_handoff.tcl

.PHONY: handoff handoff-a handoff-b handoff-views check-handoff check-handoff-a check-handoff-b
.PHONY: check-handoff-views check-handoff-bad

# The views of both revisions, each in build/handoff/REVISION
handoff: handoff-a handoff-b

handoff-a handoff-b: handoff-%:
	$(MAKE) --no-print-directory VARIANT=$* handoff-views

# The views of one revision are made from the final database that make gds
# left, which this target never rebuilds
handoff-views: $(HANDOFF_VIEWS)
	@echo "handoff: views of revision $(VARIANT) in $(HANDOFF_DIR)"

# Layout, with the SRAM layouts merged and the pins drawn by make gds
$(HANDOFF_DIR)/ofe.gds: $(HANDOFF_DB)
	@mkdir -p $(HANDOFF_DIR)/logs
	$(call timed_run,cp $(FINAL_DIR)/final.gds $@,$(HANDOFF_DIR)/logs/gds.log,handoff gds)

# Netlist without fillers and taps, as make gds wrote it
$(HANDOFF_DIR)/ofe.v: $(HANDOFF_DB)
	@mkdir -p $(HANDOFF_DIR)/logs
	$(call timed_run,cp $(FINAL_DIR)/final.v $@,$(HANDOFF_DIR)/logs/netlist.log,handoff netlist)

$(HANDOFF_DIR)/ofe.lef: $(HANDOFF_DB) flow/handoff_abstract.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	$(call timed_run,$(HANDOFF_ENV) $(PNR_RUN) flow/handoff_abstract.tcl,$(HANDOFF_DIR)/logs/abstract.log,handoff lef)
	@grep -E "^handoff:" $(HANDOFF_DIR)/logs/abstract.log

# Parasitics and timing model, one session a corner
$(HANDOFF_DIR)/ofe_%.lib $(HANDOFF_DIR)/ofe_%.spef: $(HANDOFF_DB) flow/handoff_corner.tcl constraints/ofe_func.sdc
	@mkdir -p $(HANDOFF_DIR)/logs
	$(call timed_run,$(HANDOFF_ENV) HANDOFF_CORNER=$* $(PNR_RUN) flow/handoff_corner.tcl,$(HANDOFF_DIR)/logs/corner_$*.log,handoff $*)
	@grep -E "^handoff:" $(HANDOFF_DIR)/logs/corner_$*.log

$(HANDOFF_DIR)/ofe_%.sdc: constraints/ofe_%.sdc $(HANDOFF_DIR)/ofe_ss_100C_1v60.spef flow/handoff_sdc.tcl
	$(call timed_run,$(HANDOFF_ENV) HANDOFF_MODE=$* $(PNR_RUN) flow/handoff_sdc.tcl,$(HANDOFF_DIR)/logs/sdc_$*.log,handoff $* sdc)
	@grep -E "^handoff:" $(HANDOFF_DIR)/logs/sdc_$*.log

# Check every view of both revisions against its final DEF and the functional constraints
check-handoff: check-handoff-a check-handoff-b

check-handoff-a check-handoff-b: check-handoff-%:
	$(MAKE) --no-print-directory VARIANT=$* check-handoff-views

check-handoff-views: handoff-views
	$(call CHECK_HANDOFF,$(HANDOFF_DIR))

# Show that the check fails on a copy of each view spoiled once: a moved pin in
# the abstract, a missing arc in a timing model and a dropped port in the netlist
check-handoff-bad: handoff-views
	tclsh tests/cases/handoff_bad/spoil.tcl $(HANDOFF_DIR) $(HANDOFF_BAD_DIR)
	@for pair in abstract:abstract model:models netlist:netlist; do \
	  view=$${pair%%:*}; item=$${pair##*:}; \
	  if $(call CHECK_HANDOFF,$(HANDOFF_BAD_DIR)/$$view) > $(HANDOFF_BAD_DIR)/check_$$view.log 2>&1; then \
	    echo "check-handoff-bad: the check passed on the spoiled $$view"; exit 1; \
	  fi; \
	  grep -E "^$$item +FAIL" $(HANDOFF_BAD_DIR)/check_$$view.log \
	    || { echo "check-handoff-bad: $$item did not fail on the spoiled $$view"; tail -5 $(HANDOFF_BAD_DIR)/check_$$view.log; exit 1; }; \
	  echo "check-handoff-bad: $$item failed on the spoiled $$view, as it must"; \
	done
