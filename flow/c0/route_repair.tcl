###############################################################################
# route_repair.tcl  C0 hold and slew repair on the routed block
###############################################################################

#==============================================================================
# Database, libraries and constraints
#==============================================================================
read_db $::env(REPAIR_INPUT)
set block [ord::get_db_block]

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

#==============================================================================
# Extracted parasitics
#==============================================================================
# The sign-off command's extraction is read into each corner. Extraction in
# this session drops the router's patches from the wires, the likely cause of
# the zero-length segments on which the detailed route of run r07 crashed.
read_spef -corner slow $::env(REPAIR_SPEF_SLOW)
read_spef -corner fast $::env(REPAIR_SPEF_FAST)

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
# The farther half of the sinks of each listed leaf (by distance from its
# buffer) moves to a new buffer of the same cell beside them, fed from the
# old buffer's input net, so they keep the same number of buffers. The split
# leaves are routed again with every other net below.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set split 0
set listing [open $::env(REPAIR_CLOCK_LEAVES)]
foreach name [split [string trim [read $listing]] "\n"] {
  set net [$block findNet $name]
  if {$name eq "" || $net eq "NULL"} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set buffer [$driver getInst]
  set box [$buffer getBBox]
  set buffer_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set buffer_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend sinks [list $iterm $x $y [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]]
  }
  if {[llength $sinks] < 2} continue
  set far [lrange [lsort -integer -index 3 $sinks] [expr {[llength $sinks] / 2}] end]

  set x [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 1}]] / [llength $far]}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 2}]] / [llength $far]}]
  set master [$buffer getMaster]
  set new [odb::dbInst_create $block $master clkbuf_repair_$split]
  $new setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y)}]
  $new setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block clknet_repair_$split]
  $leaf setSigType CLOCK
  [$new findITerm A] connect [[$buffer findITerm A] getNet]
  [$new findITerm Y] connect $leaf
  foreach entry $far {
    [lindex $entry 0] disconnect
    [lindex $entry 0] connect $leaf
  }
  utl::report "Repair: clock leaf $name gives [llength $far] of its sinks to [$new getName]"
  incr split
}
close $listing
global_connect
utl::report "Repair: $split clock leaves split"

repair_design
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
