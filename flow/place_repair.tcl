# Setup repair at placement

# Repair setup on placement parasitics before the detailed placement step.
# Wires across the band cost more than synthesis foresaw, and repairing here
# keeps the clock tree step from starting on paths that miss by nanoseconds.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100

# Legalize and repair again, since buffers that land in a fence or a halo
# move far when they are legalized
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100
report_worst_slack -max
report_tns
