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
