# Antenna repair after global route

# Repair with a 30% margin on the ratios, because the detailed routes can run
# longer than the global ones
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Write the guides again, since the stock step wrote them before the diodes
write_guides $::env(RESULTS_DIR)/route.guide
