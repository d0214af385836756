###############################################################################
# place_repair.tcl  Setup repair at both corners after placement
###############################################################################

# Hold waits for the clock tree; setup is repaired here against the slow and
# fast corners together, then the cells are legalized again.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1

# Every supply pin, taps and macros included, reaches the grid.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_grid_$net.rpt
}
