###############################################################################
# route_slew.tcl  Slew and hold repair on the final global routes
###############################################################################

# The stage repairs slew before its hold repair, and the incremental routes
# of both then lengthen nets again. Its own report at the end of the stage
# still showed 117 pins over the slew limit, 73 of sign-off's 79 among them,
# with the estimate reading 0 to 38% above the sign-off extraction (r10).
# Slew and hold are repaired here on the routes that detailed routing will
# follow, until the estimate shows no slew or load miss.

# Most of those nets hang on the QN of an SDFHx1, which the resizer may not
# upsize while every scan flop is barred for synthesis.
unset_dont_use [get_lib_cells {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}]

proc slew_misses {} {
  estimate_parasitics -global_routing
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  utl::report "Slew and load misses on the global routes: $misses"
  return $misses
}

for {set round 1} {$round <= 3 && [slew_misses] > 0} {incr round} {
  utl::report "Slew repair round $round"

  global_route -start_incremental
  repair_design_helper
  detailed_placement
  global_route -end_incremental

  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing_helper
  detailed_placement
  global_route -end_incremental
}

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_guides $::env(RESULTS_DIR)/route.guide
