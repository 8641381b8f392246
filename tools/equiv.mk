# Equivalence with the RTL

EQUIV_DIR := build/equiv$(VARIANT_SUFFIX)
EQUIV_THREADS ?= 6
EQUIV_BUDGET_S ?= 600
EQUIV_PLACED_DB ?= $(ORFS_RESULTS)/3_place.odb
EQUIV_ROUTED_DB ?= $(ORFS_RESULTS)/5_2_route.odb
EQUIV_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/$(name).lib)

# Gate that equiv-bad changes: the first AND-OR of the register read multiplexer that
# passes a THRESHOLD bit becomes an OR-AND. A read shortly after reset shows the fault,
# so a counterexample is found in minutes, while a fault deep in the flow datapath
# (a gradient product) ended inconclusive after 600 s.
EQUIV_FAULT_FROM := sky130_fd_sc_hd__a22o
EQUIV_FAULT_TO := sky130_fd_sc_hd__o22a
EQUIV_FAULT_PINS := A2\(.u_regs\.cfg_threshold\[

.PHONY: equiv equiv-placed equiv-routed equiv-frozen equiv-frozen-bad equiv-bad gate-copies-bad

# Prepare a job folder: the reference without scan_out (from the RTL, or from the
# sources given as the third argument), the synthesis stages, the job file, and a
# copy of the netlist whose scan_out is a wire. The checker refuses inputs
# reached through a link or lying in its own folder, so everything goes to in/ below
# the real path.
define equiv_prepare
	@test -d $(SYNTH_DIR)/stages || { echo "equiv: $(SYNTH_DIR)/stages is missing, run synthesis again"; exit 1; }
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in $(EQUIV_DIR)/$(1)/out
	TMPDIR=/tmp $(SYNTH_CMD) ref --top ofe $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --ignore-assertions --remove-port scan_out --findings $(EQUIV_DIR)/$(1)/in/ref.findings \
	  -o $(EQUIV_DIR)/$(1)/in/ref.v $(or $(3),$(RTL_FILES)) > $(EQUIV_DIR)/$(1)/out/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/$(1)/out/ref.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/$(1)/in/stages
	{ cat tools/equiv.yaml; \
	  echo "liberty_files: [$$(realpath -e $(EQUIV_LIBS) | paste -sd, -)]"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; } > $(EQUIV_DIR)/$(1)/job.yaml
	tclsh tools/drop_port.tcl $(2) $(EQUIV_DIR)/$(1)/in/net.v scan_out
endef

# Run the checker in the real folder and keep its exit status in out/status
define equiv_run
	@echo "equiv: proving $(1) against its reference, at most $(EQUIV_BUDGET_S) s"
	cd $$(realpath -e $(EQUIV_DIR)/$(1)) && start=$$(date +%s) \
	  && { $(EQUIV_CMD) --config job.yaml; echo $$? > out/status; } 2>&1 | tee out/run.txt \
	  && echo "equiv: $(1) took $$(( $$(date +%s) - start )) s, exit $$(cat out/status)"
endef

# Synthesized netlist
equiv: $(SYNTH_DIR)/ofe.v
	$(call equiv_prepare,synthesized,$(SYNTH_DIR)/ofe.v)
	$(call equiv_run,synthesized)
	@test "$$(cat $(EQUIV_DIR)/synthesized/out/status)" = 0

# Netlist written from a layout database, since placement adds repair buffers after the
# scan chains are stitched. The clock tree's copies of clock gates are folded back
# into their originals first (tools/merge_gate_copies.tcl), after checking that each
# copy's inputs reach the original's drivers, since the checker finds no relation
# between the registers within its budget while the copies stand (run 021).
define equiv_netlist
	mkdir -p $(EQUIV_DIR)
	PLACED_DB=$(2) PLACED_NETLIST=$(EQUIV_DIR)/ofe_$(1).v $(PNR_RUN) tools/placed_netlist.tcl \
	  > $(EQUIV_DIR)/$(1)_netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/$(1)_netlist.log; exit 1; }
endef

define equiv_layout
	$(call equiv_netlist,$(1),$(2))
	$(call equiv_prepare,$(1),$(EQUIV_DIR)/ofe_$(1).v,$(3))
	$(call equiv_run,$(1))
	@test "$$(cat $(EQUIV_DIR)/$(1)/out/status)" = 0
endef

# Change one gate in a prepared job's netlist, the first AND-OR that passes a
# THRESHOLD bit, and require the checker to find a difference (exit 1)
define equiv_fault
	tclsh tools/swap_cell.tcl $(EQUIV_DIR)/$(1)/in/net.v $(EQUIV_DIR)/$(1)/in/net.v \
	  $(EQUIV_FAULT_FROM) $(EQUIV_FAULT_TO) '$(EQUIV_FAULT_PINS)'
	$(call equiv_run,$(1))
	@test "$$(cat $(EQUIV_DIR)/$(1)/out/status)" = 1 \
	  || { echo "equiv: the changed netlist of $(1) was not found different"; exit 1; }
	@echo "equiv: the changed netlist of $(1) was found different, as expected"
endef

equiv-placed: $(LAYOUT_DIR)/placed.def $(SYNTH_DIR)/ofe.v
	$(call equiv_layout,placed,$(EQUIV_PLACED_DB))

# Routed netlist, the last one that CI's flow writes
equiv-routed: $(EQUIV_ROUTED_DB) $(SYNTH_DIR)/ofe.v
	$(call equiv_layout,routed,$(EQUIV_ROUTED_DB))

# Revision B's routed netlist against revision A's stitched netlist, which B is
# built from, read as the reference through the cells' functions. The start is
# the copy with the scan_en tree's nets renamed (make frozen-start), less its
# tap cells, which have no function and no timing model to read.
EQUIV_FROZEN_REF := $(EQUIV_DIR)/frozen_start.v
$(EQUIV_FROZEN_REF): $(FROZEN_START)
	mkdir -p $(@D)
	grep -v "^ *sky130_fd_sc_hd__tapvpwrvgnd_1 " $< > $@

equiv-frozen: $(EQUIV_ROUTED_DB) $(SYNTH_DIR)/ofe.v $(EQUIV_FROZEN_REF)
	$(call equiv_layout,frozen,$(EQUIV_ROUTED_DB),$(EQUIV_FROZEN_REF))

# Show that the proof against the frozen start fails: the gate that equiv-bad
# changes is changed in a copy of revision B's routed netlist
equiv-frozen-bad: EQUIV_BUDGET_S = 300
equiv-frozen-bad: $(EQUIV_ROUTED_DB) $(SYNTH_DIR)/ofe.v $(EQUIV_FROZEN_REF)
	$(call equiv_netlist,frozen_bad,$(EQUIV_ROUTED_DB))
	$(call equiv_prepare,frozen_bad,$(EQUIV_DIR)/ofe_frozen_bad.v,$(EQUIV_FROZEN_REF))
	$(call equiv_fault,frozen_bad)

# Show that the check fails: one gate of the synthesized netlist is changed
equiv-bad: EQUIV_BUDGET_S = 300
equiv-bad: $(SYNTH_DIR)/ofe.v
	$(call equiv_prepare,faulty,$(SYNTH_DIR)/ofe.v)
	$(call equiv_fault,faulty)

# Show that folding the copies of clock gates refuses a copy whose enable differs
# from its original's: the first copy's GATE pin is moved to its SCE net
gate-copies-bad: $(EQUIV_ROUTED_DB)
	mkdir -p $(EQUIV_DIR)
	! MERGE_SPOIL=tests/cases/gate_copy_bad/spoil.tcl PLACED_DB=$(EQUIV_ROUTED_DB) \
	  PLACED_NETLIST=$(EQUIV_DIR)/ofe_gate_copies_bad.v $(PNR_RUN) tools/placed_netlist.tcl \
	  > $(EQUIV_DIR)/gate_copies_bad.log 2>&1
	grep -q "merge_gate_copies: pin GATE of clone_" $(EQUIV_DIR)/gate_copies_bad.log
	@echo "gate-copies-bad: the copy with another enable was refused, as it must be"
