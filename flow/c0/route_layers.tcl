###############################################################################
# route_layers.tcl  C0 global-route capacity by layer, repair scope
###############################################################################

# As in A0, M2 to M4 carry the band's pin access and the rail stacks and are
# derated hardest. C0's first tree with planned port leaves overflowed M6
# and M7 at a few gcells of the band and the channel mouths (159 overflow,
# 136 of it on M6, run r18) where the stash slots' gated clock roots cross,
# with M6 at 41% and M7 at 14% on average, so those two keep less back.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.05

# The repair stage reads this hold margin on the sign-off extraction.
set ::env(HOLD_SLACK_MARGIN) 15

# Hold is repaired once, in the repair stage on the sign-off extraction. At
# global-route parasitics the route stage's hold repair spent more than 40
# minutes on 2,580 endpoints while inserting about one buffer a pass (run
# r17), and the repair stage routes every signal net again in any case. The
# route stage's timing repair is therefore held to setup.
if {[info commands ::repair_timing_default] eq ""} {
  rename ::repair_timing ::repair_timing_default
  proc ::repair_timing {args} {
    if {"-hold" ni $args && "-setup" ni $args} {
      lappend args -setup
    }
    ::repair_timing_default {*}$args
  }
}

# Repeaters that the stage's repair puts on the long bank nets land over the
# bank rows, and detailed placement with its default reach of 100 rows
# failed on two of them in A0 (DPL-0036, run r09). The calls get a reach of
# 50 um each way.
if {[info commands ::detailed_placement_default] eq ""} {
  rename ::detailed_placement ::detailed_placement_default
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {50 50}
    }
    ::detailed_placement_default {*}$args
  }
}
