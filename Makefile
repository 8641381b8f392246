# Optical-flow engine

SHELL := /bin/bash
SIGNOFF ?= signoff
CONFIG = $(if $(filter b,$(VARIANT)),signoff/ofe_b.toml,signoff/ofe.toml)
PYTHON ?= python3

include flow/Makefile.inc
include flow/handoff.mk
include tools/equiv.mk
include tools/sim.mk
include tools/scan.mk

.PHONY: help cases check-model bench early signoff ci

help:
	@echo "make cases          regenerate the bench cases from the model"
	@echo "make check-model    run the model's self-checks"
	@echo "make bench          sign-off checks lock, design, bench, mutants and coverage"
	@echo "make sim            every bench run in four states, with assertions"
	@echo "make xcheck         no control output unknown after reset, RTL and netlist"
	@echo "make synth          synthesis into build/synth"
	@echo "make place          floorplan, scan and placement into build/flow"
	@echo "make early          early sign-off on the placed DEF"
	@echo "make scan-sim       shift every scan chain of the routed netlist (make signoff: the final one)"
	@echo "make equiv          equivalence of the synthesized netlist with the RTL"
	@echo "make equiv-routed   equivalence of the routed netlist with the RTL (make signoff: the final one)"
	@echo "make check-clock-gates  every clock gate's test enable from scan_en, after the clock trees"
	@echo "make check-slack-bad    each setup and hold check on reports that miss only its slack, which must fail"
	@echo "make route          clock trees, global and detailed route"
	@echo "make gds            clock trees, routing, ECO and the GDS of revision A"
	@echo "make check-eco      the ECO stage's output against the routed database it was given, at every corner"
	@echo "make check-eco-bad  the ECO check on figures made worse in one way each, which must fail"
	@echo "make eco-guard-bad  the ECO stage with run 026's repairs, which must hand over its input unchanged"
	@echo "make signoff        both revisions to GDS, then the whole sign-off run and the project's own checks on each"
	@echo "make handoff        GDS, LEF, Liberty, netlist, SPEF and SDC of both revisions' final layouts in build/handoff/a and b"
	@echo "make check-handoff  each hand-off view of both revisions against its final DEF and the functional constraints"
	@echo "make check-handoff-bad  the hand-off check on a copy of each of A's views spoiled once, which must fail"
	@echo "make STEP VARIANT=b a layout step of revision B, in build/flow_b, from A's stitched netlist"
	@echo "make compare-pins   revision B's pins against revision A's final DEF"
	@echo "make compare-pins-bad  the pin comparison on two spoiled copies of B's DEF, which must fail"
	@echo "make ci             everything that CI runs"

# Reference model
cases:
	$(PYTHON) model/gen_cases.py

check-model:
	$(PYTHON) model/test_model.py

# Sign-off groups that need only the sources
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage

# Constraints and taps on the placed design
early: place
	$(SIGNOFF) run $(CONFIG) --early $(LAYOUT_DIR)/placed.def

# Whole sign-off of both revisions. Revision A is placed first, since revision B
# starts from its stitched netlist; then each revision is laid out to GDS, the
# sign-off command runs on it, and the project's own checks follow. One
# revision runs at a time unless SIGNOFF_JOBS is 2: a sign-off run of revision A
# held up to 31 GB in its drc and lvs steps, and with B's run started beside it
# the machine's 47 GB were down to 4 GB free within minutes (run 019). Every
# step runs, each revision's log is build/signoff_REVISION.log, and the target
# fails if any step failed.
SIGNOFF_JOBS ?= 1
SIGNOFF_CORES ?= 7
SIGNOFF_ARGS ?=
SIGNOFF_OWN_a := check-floorplan measure-placement cut-budget clock-report-routed check-clock-gates-routed \
	scan-sim xcheck check-route check-routed-slack check-routed-hold check-eco equiv-routed
SIGNOFF_OWN_b := check-floorplan measure-placement cut-budget clock-report-routed check-clock-gates-routed \
	scan-sim check-route check-routed-slack check-routed-hold check-eco equiv-routed equiv-frozen compare-pins
# The scan shift and the proofs read the final database, the one handed over
SIGNOFF_ON_FINAL = SCAN_DB=$(ORFS_RESULTS)/6_final.odb SCAN_DEPENDS=$(FINAL_DIR)/final.gds \
	EQUIV_ROUTED_DB=$(ORFS_RESULTS)/6_final.odb
.PHONY: signoff-a signoff-b signoff-revision
signoff:
	$(MAKE) --no-print-directory VARIANT=a place
	@$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) signoff-a signoff-b; status=$$?; \
	  grep -hE "^(SIGNOFF|signoff-[ab]:)" build/signoff_a.log build/signoff_b.log; exit $$status

signoff-a signoff-b: signoff-%:
	@echo "signoff-$*: revision $* in build/signoff_$*.log"
	@$(MAKE) --no-print-directory VARIANT=$* signoff-revision > build/signoff_$*.log 2>&1

signoff-revision: gds $(if $(filter b,$(VARIANT)),$(FROZEN_START))
	@failed=0; \
	  $(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) $(CONFIG) || failed=1; \
	  for target in $(SIGNOFF_OWN_$(VARIANT)); do \
	    $(MAKE) --no-print-directory $(SIGNOFF_ON_FINAL) $$target || { echo "signoff-$(VARIANT): $$target failed"; failed=1; }; \
	  done; \
	  if [ $$failed = 0 ]; then echo "signoff-$(VARIANT): every step passed"; \
	  else echo "signoff-$(VARIANT): some steps failed"; fi; exit $$failed

# Every check that CI runs
ci:
	scripts/run_checks.sh
