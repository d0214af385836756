###############################################################################
# congestion_map.tcl  Global-route congestion of a placed block
###############################################################################
#
# openroad -gui -exit -no_splash -no_init scripts/congestion_map.tcl, with
#   MAP_DB      placed or routed database (.odb)
#   MAP_IMAGE   picture to write (.png)
#   MAP_REPORT  global-route congestion report to write
#   MAP_GUIDES  route guides to write, for the band's crossing count
#   MAP_LAYERS  the flow's layer budgets (flow/route_layers.tcl)
# and QT_QPA_PLATFORM=offscreen where no display exists.

read_db $::env(MAP_DB)

#==============================================================================
# Global route at the flow's layer budgets
#==============================================================================
# The same layers and derating as the route stage.
set_routing_layers -signal M2-M7 -clock M6-M7
source [expr {[info exists ::env(MAP_LAYERS)] ? $::env(MAP_LAYERS) : "flow/route_layers.tcl"}]
global_route -congestion_report_file $::env(MAP_REPORT) -allow_congestion -verbose
write_guides $::env(MAP_GUIDES)

#==============================================================================
# Picture
#==============================================================================
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width 1000 $::env(MAP_IMAGE)
