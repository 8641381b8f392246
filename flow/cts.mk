# Clock tree settings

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
# Each clock gate may be copied near its flops. The pool's one gate drives
# about 2,200 flops spread over the whole die, so the tree had to reach it
# early and then span the die below it, which put clk at 4.03 to 4.31 ns;
# with copies it reached 3.60 to 3.92 ns.
export CTS_ARGS = -repair_clock_nets -max_skew 0.25 -max_slew 0.3 -max_sink_slew 0.18 -clone_clock_gates \
	-buf_list {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4}
export OFE_SDC = $(SDC_FILE)
