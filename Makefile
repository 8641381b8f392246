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
	@echo "make scan-sim       shift every scan chain of the routed netlist"
	@echo "make equiv          equivalence of the synthesized netlist with the RTL"
	@echo "make equiv-routed   equivalence of the routed netlist with the RTL"
	@echo "make route          clock trees, global and detailed route"
	@echo "make gds            clock trees, routing, ECO and the GDS of revision A"
	@echo "make signoff        the whole sign-off run and the project's own checks on the GDS"
	@echo "make handoff        GDS, LEF, Liberty, netlist, SPEF and SDC of the final layout in build/handoff/VARIANT"
	@echo "make check-handoff  each hand-off view against the final DEF and the functional constraints"
	@echo "make check-handoff-bad  the hand-off check on a copy of each view spoiled once, which must fail"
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

# Whole sign-off of the routed design, then the checks that the command does not make.
# Every step runs, and the target fails if any of them failed.
SIGNOFF_OWN := check-floorplan measure-placement clock-report scan-sim xcheck check-route check-routed-slack
signoff: gds
	@failed=0; \
	  $(SIGNOFF) run $(CONFIG) || failed=1; \
	  for target in $(SIGNOFF_OWN); do \
	    $(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; failed=1; }; \
	  done; \
	  exit $$failed

# Every check that CI runs
ci:
	scripts/run_checks.sh
