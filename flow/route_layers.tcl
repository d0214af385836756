###############################################################################
# route_layers.tcl  Global-route capacity by layer, hold margin
###############################################################################

# M2 to M4 carry the pin access of the dense central band and the rail stacks
# under every M9 strap, so they are derated hardest. Long nets then climb to
# M5 to M7, which the uniform platform value left almost empty. Set here, not
# in the platform's FASTROUTE_TCL, because the placer reads that one.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.10

# The stage's own repair after global routing reads this margin. The flow's
# extracted hold came out about 7 ps below the global-route estimate (r06),
# so hold is repaired 15 ps past zero here, against 10 after the tree.
set ::env(HOLD_SLACK_MARGIN) 15

# Repeaters that the stage's repair puts on the long bank nets land over the
# bank rows, up to 23 um from the nearest row, and its detailed placement,
# with the default reach of 100 rows (27 um), failed on two of them
# (DPL-0036, run r09). The stage's calls get a reach of 50 um each way.
if {[info commands ::detailed_placement_default] eq ""} {
  rename ::detailed_placement ::detailed_placement_default
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {50 50}
    }
    ::detailed_placement_default {*}$args
  }
}
