# Layout settings of revision B

include $(PROJECT_ROOT)/flow/config.mk

# Repair at every stage
# Keep A's logic: repairs swap no pins, clone no gates and remove no buffers
# of A's netlist, so that only sizes and added buffers change, as revision B
# allows. OFE_KEEP_LOGIC gives the project's own repair scripts the same options.
export SKIP_PIN_SWAP = 1
export SKIP_GATE_CLONING = 1
export SKIP_BUFFER_REMOVAL = 1
export OFE_KEEP_LOGIC = 1

# Floorplan
# The netlist is revision A's stitched one, whose tap cells must go before the
# outline is sized. Its flops are scan flops already, so the swap is skipped.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/frozen_start.tcl
export POST_FLOORPLAN_TCL =

# Placement
# Keep A's chains: no stitch, and no stitched netlist written
export POST_GLOBAL_PLACE_SKIP_IO_TCL =
export OFE_SCAN_NETLIST =

# Clock tree
# Keep A's clock gates: revision B may differ from A's frozen netlist only in
# clock and repair buffers and sizes, so the tree makes no copies of gates
export CTS_ARGS := $(filter-out -clone_clock_gates,$(CTS_ARGS))

# Detailed route
# The router left nets unrouted in B's band (run 019), and the stock stage then
# writes no database: keep it, so that the later stages and the records have a
# layout. check-route fails on the nets that the hook counts.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_keep.tcl
