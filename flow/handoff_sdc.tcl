# Constraints of one mode, as the block was timed

set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set_thread_count $::env(NUM_CORES)

# Read the slow corner and its extracted wires
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view [glob $::env(SRAM_VIEWS)/*.lib] { read_liberty $view }
read_db $::env(HANDOFF_DB)
read_spef $out/ofe_ss_100C_1v60.spef

# Read the mode's constraints with the trees built. The port budgets then name
# the register nearest the mean clock arrival, and the written file keeps that
# register as a plain reference pin.
unset -nocomplain ::env(OFE_SCAN_FREE)
set ::clock_tree_built 1
read_sdc constraints/ofe_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 4 $out/ofe_$mode.sdc

foreach clock [all_clocks] {
  puts [format "handoff: %s mode, %s period %.1f ns" $mode [get_name $clock] [get_property $clock period]]
}
puts "handoff: wrote ofe_$mode.sdc"
