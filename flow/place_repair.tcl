# Setup repair at placement

# Repair setup on placement parasitics before the detailed placement step.
# Wires across the band cost more than synthesis foresaw, and repairing here
# keeps the clock tree step from starting on paths that miss by nanoseconds.
set keep_logic [expr {[info exists ::env(OFE_KEEP_LOGIC)] && $::env(OFE_KEEP_LOGIC) eq "1" \
  ? {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal} : {}}]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100 {*}$keep_logic

# Legalize and repair again, since buffers that land in a fence or a halo
# move far when they are legalized
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100 {*}$keep_logic
report_worst_slack -max
report_tns
