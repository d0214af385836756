###############################################################################
# route_repair.tcl  C0 hold and slew repair on the routed block
###############################################################################

#==============================================================================
# Database, libraries and constraints
#==============================================================================
read_db $::env(REPAIR_INPUT)
set block [ord::get_db_block]

# Hold is signed off at SS, TT and FF. Without the typical corner here, 55
# endpoints missed hold at TT alone (run r20), so all three are repaired.
define_corners slow fast typical
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner typical $library
}

#==============================================================================
# Extracted parasitics, then constraints
#==============================================================================
# The sign-off command's extraction is read into each corner. Extraction in
# this session drops the router's patches from the wires, the likely cause of
# the zero-length segments on which the detailed route of run r07 crashed.
read_spef -corner slow $::env(REPAIR_SPEF_SLOW)
read_spef -corner fast $::env(REPAIR_SPEF_FAST)
read_spef -corner typical $::env(REPAIR_SPEF_TYPICAL)

# The port budgets count from the register nearest the clock's mean
# arrival, which the constraints choose when they are read. Read before the
# extraction, they chose it from unloaded wires: on r21's second pass the
# session then timed scan_in[3] to beat_data[155] at FF at +51.1 ps where
# sign-off reads -2.9 ps, and at -2.2 ps with the extraction read first.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $::env(REPORTS_DIR)/route_repair_drv_before.rpt

#==============================================================================
# Snapshot of placement and connectivity
#==============================================================================
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set pins_before [dict create]
foreach net [signal_nets $block] {
  dict set pins_before [$net getName] [net_pins $net]
}

#==============================================================================
# Repair
#==============================================================================
# The port registers keep the leaves that the tree stage planned for them;
# none moves here.
remove_fillers

source [file join [file dirname [info script]] route_layers.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

#==============================================================================
# Clock leaves over the TT slew limit
#==============================================================================
# The tree stage splits every leaf that spans more than 30 um, so no clock
# net is changed here. A leaf split in this session (run r20) was timed on
# the finish database's extraction of its feed net, which no longer held
# the new branch: the feed net's added wire delayed the bank clock and the
# west port registers by 80 to 100 ps once routed, and the hold buffers and
# timing figures of that session were wrong around it. The leaves that the
# typical-corner session lists are reported, and sign-off judges them.
set listing [open $::env(REPAIR_CLOCK_LEAVES)]
set leaves [lsearch -all -inline -not [split [string trim [read $listing]] "\n"] ""]
close $listing
foreach name $leaves {
  utl::report "Repair: clock leaf $name is within 4 ps of the TT clock-pin slew limit"
}
utl::report "Repair: [llength $leaves] clock leaves within 4 ps of the TT slew limit, none changed"

# Slew and load are repaired inside their limits by the flow's margins, as in
# every other stage: without them one scan input reached 320.3 ps against
# 320 after the final route (r20).
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# repair_timing can stop short of the margin on a few endpoints (RSZ-0064).
# Each of those with room for setup gets a buffer of its own in front of its
# pin, for up to four rounds.
set added 0
for {set round 0} {$round < 4} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) \
                  -group_path_count 500 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin slack_max] < 100.0} continue
    lappend ends $pin
  }
  if {![llength $ends]} break
  foreach pin $ends {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
      -buffer_name hold_eco_$added -net_name hold_eco_net_$added
    incr added
  }
}
utl::report "Repair: $added buffers on endpoints that repair_timing left"
report_worst_slack -min -digits 1

#==============================================================================
# Legalization of new and resized cells
#==============================================================================
# Every cell that kept its master and place is locked, so the legalizer can
# move only what the repair added or resized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} continue
  if {[lindex [dict get $placed_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

#==============================================================================
# Wires of changed nets
#==============================================================================
# The router keeps an existing wire even where its pins have moved, so every
# net with a new, moved or resized pin, or a changed pin list, loses its wire.
set changed_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne $now} {
    dict set changed_insts $name 1
  }
}

set rerouted [dict create]
foreach net [signal_nets $block] {
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] ||
                     [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed} {
    dict set rerouted $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::report "Repair: [dict size $changed_insts] cells added, moved or resized,\
  [dict size $rerouted] nets changed"

#==============================================================================
# Routing
#==============================================================================
# Routing only the changed nets stopped on pins of unchanged cells beside
# them that lost their access (DRT-1231, run r11), and ripping up the nets of
# every neighbour (10,983 nets) was no quicker. So every signal wire but the
# clock tree's is destroyed, and the router routes the block again from the
# flow's guides, with new guides for the changed nets.
global_route -end_incremental

set destroyed 0
foreach net [signal_nets $block] {
  if {[$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
utl::report "Repair: $destroyed signal wires destroyed, clock wires kept"
write_db $::env(RESULTS_DIR)/route_repair_placed.odb

detailed_route -output_drc $::env(REPORTS_DIR)/route_repair_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/route_repair_maze.log \
  -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/route_repair_antennas.log

#==============================================================================
# Fill, supplies and output
#==============================================================================
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_final.odb
write_sdc $::env(RESULTS_DIR)/6_final.sdc

foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(RESULTS_DIR)/6_final.def
