# Start from the frozen netlist

# Remove the tap cells that the stitched netlist carries from revision A's
# rows, since the tap step inserts its own for this outline
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
  odb::dbInst_destroy $inst
  incr taps
}
puts "frozen_start: $taps tap cells of the stitched netlist removed"

source $::env(FLOW_DIR)/floorplan.tcl
