###############################################################################
# b0_eco.tcl  B0 victim-policy ECO on the A0 routed block
###############################################################################

#==============================================================================
# Database, libraries and constraints
#==============================================================================
set base $::env(B0_BASE_DIR)
read_db $base/6_final.odb
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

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

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] .. flow route_layers.tcl]

#==============================================================================
# Netlist helpers
#==============================================================================
proc escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc routed_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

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

# Size and sample entries of a net's wire, enough to tell a rerouted one
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set size [$wire length]
  return [list $size [$wire count] [$wire getData 0] [$wire getData [expr {$size / 2}]] [$wire getData [expr {$size - 1}]]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {set iterm} else continue
  }]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A load that only shifts scan data: a scan input, or a buffer that feeds
# nothing else.
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![is_buffer $inst]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]]} {
    return 0
  }
  foreach load [loads $output] {
    if {![scan_only $load]} {
      return 0
    }
  }
  return 1
}

# Nets that carry one signal through buffers from a root net, scan-only
# branches left out
proc buffer_tree {root} {
  set nets [list $root]
  set work [list $root]
  while {[llength $work]} {
    set work [lassign $work net]
    foreach load [loads $net] {
      set inst [$load getInst]
      if {![is_buffer $inst] || [scan_only $load]} continue
      set output [[$inst findITerm Y] getNet]
      lappend nets $output
      lappend work $output
    }
  }
  return $nets
}

#==============================================================================
# Gate netlists from Yosys
#==============================================================================
# Returns cells (name -> master and pins) and drivers (net -> cell and pin).
proc read_netlist {path} {
  set cells   [dict create]
  set drivers [dict create]
  set outputs [dict create]
  set stream  [open $path]
  set cell    ""
  while {[gets $stream line] >= 0} {
    if {$cell eq ""} {
      if {[regexp {^\s*(\w+)\s+\\?(\S+)\s*\($} $line -> master name]
          && [$::db findMaster $master] ne "NULL"} {
        set cell  $name
        set pins  [dict create]
      }
      continue
    }
    if {[regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin net]} {
      dict set pins $pin [string trimleft [string trim $net] \\]
    } elseif {[regexp {^\s*\);} $line]} {
      dict set cells $cell [list $master $pins]
      dict for {pin net} $pins {
        if {![dict exists $outputs $master/$pin]} {
          set mterm [[$::db findMaster $master] findMTerm $pin]
          dict set outputs $master/$pin [expr {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"}]
        }
        if {[dict get $outputs $master/$pin]} {
          dict set drivers $net [list $cell $pin]
        }
      }
      set cell ""
    }
  }
  close $stream
  return [list $cells $drivers]
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|ICG|fakeram)} $master]
}

set added    {}
set is_added [dict create]
set serial   0

proc add_cell {master {name ""}} {
  if {$name eq ""} {
    set name b0_eco_[incr ::serial]
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lappend ::added $inst
  dict set ::is_added $inst 1
  return $inst
}

proc add_net {{name ""}} {
  if {$name eq ""} {
    set name b0_eco_net_[incr ::serial]
  }
  return [odb::dbNet_create $::block $name]
}

# A0 net for a net of the B0 netlist. Combinational cells on the way are
# copied, and each cone stops at registers and ports, which keep their names.
set copied [dict create]

proc cone_net {net} {
  if {[dict exists $::copied net/$net]} {
    return [dict get $::copied net/$net]
  }
  if {![dict exists $::b0_drivers $net]} {
    set bterm [$::block findBTerm $net]
    if {$bterm eq "NULL"} {
      utl::error FLW 960 "B0 net $net has no driver and is no port"
    }
    set result [$bterm getNet]
  } else {
    lassign [dict get $::b0_drivers $net] cell pin
    lassign [dict get $::b0_cells $cell] master pins
    if {[is_register $master]} {
      set inst [$::block findInst [escape $cell]]
      if {$inst eq "NULL"} {
        utl::error FLW 961 "B0 register $cell is not in the A0 block"
      }
      set result [[$inst findITerm $pin] getNet]
    } else {
      if {![dict exists $::copied cell/$cell]} {
        dict set ::copied cell/$cell [add_cell $master]
      }
      set inst [dict get $::copied cell/$cell]
      set result [add_net]
      [$inst findITerm $pin] connect $result
      dict set ::copied net/$net $result
      dict for {input source} $pins {
        if {[[$inst findITerm $input] isInputSignal]} {
          [$inst findITerm $input] connect [cone_net $source]
        }
      }
    }
  }
  dict set ::copied net/$net $result
  return $result
}

#==============================================================================
# Snapshot of placement and connectivity
#==============================================================================
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set pins_before [dict create]
set wires_before [dict create]
foreach net [routed_nets] {
  dict set pins_before [$net getName] [net_pins $net]
  dict set wires_before [$net getName] [wire_print $net]
}

#==============================================================================
# Timing before the change
#==============================================================================
set pointer_flops [get_cells u_core.u_engine.round_robin*]
set step_flops    [get_cells u_core.u_engine.step_way*.key_word*]

proc report_step {tag through} {
  set report $::env(REPORTS_DIR)/b0_step_$tag.rpt
  report_checks -path_delay max -corner slow -through $through -digits 1 \
    -fields {slew cap fanout} > $report
  report_checks -path_delay max -corner slow -from $::step_flops -digits 1 >> $report
  report_checks -path_delay min -corner fast -through $through -digits 1 >> $report
  foreach {corner delay} {slow max slow min fast max fast min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -through $through]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    utl::report "ECO $tag: victim path $corner $delay slack $slack"
  }
  set paths [find_timing_paths -path_delay max -corner slow -from $::step_flops]
  utl::report "ECO $tag: step register slow max slack [get_property [lindex $paths 0] slack]"
  foreach {corner delay} {slow max slow min fast min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner] 0]
    utl::report "ECO $tag: design $corner $delay slack [get_property $path slack]"
  }
}

estimate_parasitics -placement
report_step a0 [get_pins -of_objects $pointer_flops -filter "direction == output"]

#==============================================================================
# B0 netlist and the victim select
#==============================================================================
lassign [read_netlist $::env(B0_SYNTH)] b0_cells b0_drivers
set victim_cells [lindex [read_netlist $::env(B0_VICTIM_NETLIST)] 0]
utl::report "ECO: B0 netlist [dict size $b0_cells] cells, victim select [dict size $victim_cells] cells"

# A0 registers by their RTL name, without the cell suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] && ![string match DFF* [[$inst getMaster] getName]]} continue
  dict set registers [string map {\\ {}} [lindex [split [$inst getName] $] 0]] $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 962 "No register $name in the A0 block"
  }
  return [dict get $::registers $name]
}

#==============================================================================
# Scan chains
#==============================================================================
set chain_header {}
set chains [dict create]
set stream [open $base/scan_chains.tsv]
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || $line eq ""} {
    lappend chain_header $line
    continue
  }
  lassign [split $line \t] chain position name clock inverts
  dict lappend chains $chain [list $name $clock $inverts]
}
close $stream

# Chain, position and length of each flop
proc index_chains {} {
  set ::chain_place [dict create]
  dict for {chain members} $::chains {
    set position 0
    foreach member $members {
      dict set ::chain_place [lindex $member 0] [list $chain $position [llength $members]]
      incr position
    }
  }
}
index_chains

#==============================================================================
# Fillers out, global routing opened
#==============================================================================
# Every filler is recorded and removed so the legalizer sees the free sites;
# those that the new cells leave alone come back under their own names.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
}
utl::report "ECO: [llength $fillers] fillers removed"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

#==============================================================================
# New registers
#==============================================================================
# B0 registers that A0 lacks become scan flops of the same drive and flavour.
# b0_register holds the B0 register whose clock each new flop takes.
set new_flops {}
set b0_register [dict create]
dict for {cell entry} $b0_cells {
  lassign $entry master pins
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} continue
  if {[$block findInst [escape $cell]] ne "NULL"} continue
  set inst [add_cell SDFHx${drive}_ASAP7_75t_${flavour} [escape $cell]]
  lappend new_flops $inst
  dict set b0_register $inst $cell
  dict set registers [lindex [split $cell $] 0] $inst
  [$inst findITerm QN] connect [add_net [escape [lindex [split $cell $] 0]]_n]
  utl::report "ECO: new register [$inst getName]"
}
if {[llength $new_flops] != 2} {
  utl::error FLW 963 "Expected two new registers, found [llength $new_flops]"
}

#==============================================================================
# Priority clones
#==============================================================================
# The step register's priority flops drive long wires to the in-hand and
# stash logic, so their outputs rise slowly (about 150 ps at SS). The victim
# select reads clones of them instead, placed beside it: same input, same
# clock gate, one more flop each in a chain.
set priority_clone [dict create]
for {set way 0} {$way < 4} {incr way} {
  for {set bit 52} {$bit < 56} {incr bit} {
    set original [register u_core.u_engine.step_way\[$way\].key_word\[$bit\]]
    set clone [add_cell [[$original getMaster] getName] [$original getName]_clone]
    [$clone findITerm D] connect [[$original findITerm D] getNet]
    [$clone findITerm QN] connect [add_net [$clone getName]_n]
    lappend new_flops $clone
    dict set b0_register $clone [string map {\\ {}} [$original getName]]
    dict set priority_clone $way/$bit $clone
  }
}

#==============================================================================
# Next-state logic copied from the B0 netlist
#==============================================================================
# The pointer gets its own rotation logic, because its old loads move to the
# victim net below. Bit 0 of the response data reads CONTROL back.
set rebuilt {}
dict for {cell entry} $b0_cells {
  if {[$block findInst [escape $cell]] in $new_flops
      || [regexp {^u_core\.u_engine\.round_robin\[\d\]\$} $cell]
      || [regexp {^u_ring\.ring_out_data\[0\]\$} $cell]} {
    lappend rebuilt $cell
  }
}

set dead_nets {}
foreach cell $rebuilt {
  set inst [$block findInst [escape $cell]]
  set pin [$inst findITerm D]
  set old [$pin getNet]
  set next [cone_net [dict get [lindex [dict get $b0_cells $cell] 1] D]]
  if {$old ne "NULL"} {
    $pin disconnect
    lappend dead_nets [$old getName]
  }
  $pin connect $next
}
utl::report "ECO: [llength $rebuilt] registers take next-state logic from the B0 netlist,\
  [llength $added] cells so far"

#==============================================================================
# Victim select
#==============================================================================
set copy_flop [register u_core.u_engine.victim_policy_copy]
set victim_ports [dict create policy_n [[$copy_flop findITerm QN] getNet]]
for {set way 0} {$way < 4} {incr way} {
  dict set victim_ports round_robin_n\[$way\] \
    [[[register u_core.u_engine.round_robin\[$way\]] findITerm QN] getNet]
  dict set victim_ports victim_n\[$way\] [add_net b0_victim_n_$way]
  for {set bit 0} {$bit < 4} {incr bit} {
    dict set victim_ports priority_n\[[expr {$way * 4 + $bit}]\] \
      [[[dict get $priority_clone $way/[expr {52 + $bit}]] findITerm QN] getNet]
  }
}

set victim_nets $victim_ports
dict for {cell entry} $victim_cells {
  lassign $entry master pins
  set inst [add_cell $master]
  dict for {pin net} $pins {
    if {![dict exists $victim_nets $net]} {
      dict set victim_nets $net [add_net]
    }
    [$inst findITerm $pin] connect [dict get $victim_nets $net]
  }
}

#==============================================================================
# Pointer loads onto the victim net
#==============================================================================
# In A0 the victim is the pointer, so every load of the pointer but its own
# rotation (now rebuilt) and the scan path is a victim consumer. Whole buffer
# trees move with their root; scan branches inside them return to the pointer.
set moved_loads 0
for {set way 0} {$way < 4} {incr way} {
  set pointer [[[register u_core.u_engine.round_robin\[$way\]] findITerm QN] getNet]
  set victim  [dict get $victim_ports victim_n\[$way\]]
  foreach load [loads $pointer] {
    if {[dict exists $is_added [$load getInst]] || [scan_only $load]} continue
    $load disconnect
    $load connect $victim
    incr moved_loads
  }
  set work [list $victim]
  while {[llength $work]} {
    set work [lassign $work net]
    foreach load [loads $net] {
      if {[dict exists $is_added [$load getInst]]} continue
      if {[scan_only $load]} {
        $load disconnect
        $load connect $pointer
      } elseif {[is_buffer [$load getInst]]} {
        lappend work [[[$load getInst] findITerm Y] getNet]
      }
    }
  }
}
utl::report "ECO: $moved_loads pointer loads moved to the victim nets"

#==============================================================================
# Sweep
#==============================================================================
# Logic that fed only the replaced next-state inputs is removed, cone by cone.
# Nets go by name, since one can be listed again after it is destroyed.
set removed_logic 0
while {[llength $dead_nets]} {
  set dead_nets [lassign $dead_nets name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [loads $net]] || [llength [$net getBTerms]]} continue
  set source [driver $net]
  if {$source eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$source getInst]
  if {[is_register [[$inst getMaster] getName]] || [dict exists $is_added $inst]} continue
  set outputs {}
  set busy 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend outputs [$iterm getNet]
    if {[llength [loads [$iterm getNet]]] || [llength [[$iterm getNet] getBTerms]]} {
      set busy 1
    }
  }
  if {$busy} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend dead_nets [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  incr removed_logic
}
utl::report "ECO: $removed_logic cells of dead logic removed"

#==============================================================================
# Placement targets
#==============================================================================
# A new cell aims at the mean of the cells that drive it and that it drives.
# Chains of new cells settle over a few sweeps.
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
    if {[$iterm isInputSignal]} {
      set source [driver $net]
      if {$source ne ""} {
        lappend result [$source getInst]
      }
    } else {
      foreach load [loads $net] {
        lappend result [$load getInst]
      }
    }
    lappend result {*}[$net getBTerms]
  }
  return $result
}

proc point {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  if {[dict exists $::target $object]} {
    return [dict get $::target $object]
  }
  return [centre $object]
}

proc settle {fixed} {
  for {set sweep 0} {$sweep < 40} {incr sweep} {
    foreach inst $::added {
      if {$inst in $fixed} continue
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach other [dict get $::neighbour_list $inst] {
        lassign [point $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      if {$count} {
        dict set ::target $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
}

set core [$block getCoreArea]
set target [dict create]
set neighbour_list [dict create]
foreach inst $added {
  dict set target $inst [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
  dict set neighbour_list $inst [neighbours $inst]
}
settle {}

#==============================================================================
# Clock leaf and scan chain of each new flop
#==============================================================================
# A new flop sits beside the nearest register of its own B0 clock net, takes
# that register's clock leaf and scan enable, and follows it in its chain.
# The two then share a leaf, so the new scan link needs no hold buffer.
set clock_sinks [dict create]
dict for {cell entry} $b0_cells {
  lassign $entry master pins
  if {[regexp {^DFF} $master] && [dict exists $pins CLK]} {
    dict lappend clock_sinks [dict get $pins CLK] $cell
  }
}

set scan_links {}

proc insert_in_chain {flop neighbour} {
  lassign [dict get $::chain_place [$neighbour getName]] chain position length
  set members [dict get $::chains $chain]
  set next_name [lindex $members [expr {$position + 1}] 0]
  set next [$::block findInst $next_name]
  set source [[$neighbour findITerm QN] getNet]

  # The path to the next flop may hold hold buffers; they move behind the
  # new flop together with the next flop's scan input. A buffer that also
  # drives logic stays where it is, and only the scan branch below it moves.
  set pin [$next findITerm SI]
  while {[$pin getNet] ne $source} {
    set step [driver [$pin getNet]]
    if {$step eq "" || ![is_buffer [$step getInst]]} {
      utl::error FLW 964 "Scan path from [$neighbour getName] to $next_name holds more than buffers"
    }
    set shared 0
    foreach load [loads [$pin getNet]] {
      if {![scan_only $load]} {
        set shared 1
      }
    }
    if {$shared} break
    set pin [[$step getInst] findITerm A]
  }

  # The scan output leaves through a buffer of its own, so the flop's output
  # net holds new cells alone and stays open to repair. The buffer's net
  # carries shift data only and is kept out of repair.
  set link [add_cell BUFx2_ASAP7_75t_L]
  set link_net [add_net]
  [$link findITerm A] connect [[$flop findITerm QN] getNet]
  [$link findITerm Y] connect $link_net
  lappend ::scan_links $link_net
  $pin disconnect
  $pin connect $link_net
  [$flop findITerm SI] connect $source
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]

  set clock [lindex $members $position 1]
  dict set ::chains $chain [linsert $members [expr {$position + 1}] [list [$flop getName] $clock 1]]
  index_chains
  utl::report "ECO: [$flop getName] on clock net [[[$flop findITerm CLK] getNet] getName],\
    chain $chain after [$neighbour getName]"
}

foreach flop $new_flops {
  set cell [dict get $b0_register $flop]
  set clock [dict get [lindex [dict get $b0_cells $cell] 1] CLK]
  set best ""
  set best_distance Inf
  foreach sink [dict get $clock_sinks $clock] {
    set inst [$block findInst [escape $sink]]
    if {$inst eq "NULL" || [dict exists $is_added $inst]} continue
    if {![dict exists $chain_place [$inst getName]]} continue
    lassign [dict get $chain_place [$inst getName]] chain position length
    if {$position == $length - 1} continue
    set gap [distance [centre $inst] [dict get $target $flop]]
    if {$gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    utl::error FLW 965 "No register on clock net $clock for [$flop getName]"
  }
  insert_in_chain $flop $best
  dict set target $flop [centre $best]
}

dict for {chain members} $chains {
  if {[llength $members] > 400} {
    utl::error FLW 966 "Scan chain $chain holds [llength $members] flops, over 400"
  }
}

# The scan buffers added above settle with the rest.
foreach inst $added {
  if {[dict exists $neighbour_list $inst]} continue
  dict set target $inst [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
  dict set neighbour_list $inst [neighbours $inst]
}
settle $new_flops

#==============================================================================
# Taps on buffered inputs
#==============================================================================
# A new cell that reads an old signal takes it from the nearest buffer of
# that signal's tree, not from its root, to keep the new wires short. An
# input port keeps its buffers to itself, so taps on a port's signal start
# after the last buffer that the port drives alone.
proc tap_distance {net point} {
  set best Inf
  foreach iterm [$net getITerms] {
    set gap [distance [centre [$iterm getInst]] $point]
    if {$gap < $best} {
      set best $gap
    }
  }
  return $best
}

set retapped 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $pins_before [$net getName]]} continue
    set root $net
    while {[llength [$net getBTerms]]} {
      set own [lmap load [loads $root] {
        if {[dict exists $is_added [$load getInst]]} continue
        set load
      }]
      if {[llength $own] != 1 || ![is_buffer [[lindex $own 0] getInst]]} break
      set root [[[[lindex $own 0] getInst] findITerm Y] getNet]
    }
    set tree [buffer_tree $root]
    set point [dict get $target $inst]
    set best $net
    set best_distance [expr {[llength [$net getBTerms]] ? Inf : [tap_distance $net $point]}]
    foreach candidate $tree {
      set gap [tap_distance $candidate $point]
      if {$gap < $best_distance} {
        set best $candidate
        set best_distance $gap
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr retapped
    }
  }
}
utl::report "ECO: $retapped inputs moved to a nearer buffer of their signal"

#==============================================================================
# Legalization of the new cells
#==============================================================================
# Every other cell is locked, so the legalizer moves only the new ones.
foreach inst $added {
  lassign [dict get $target $inst] x y
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], int($x - [$master getWidth] / 2)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], int($y - [$master getHeight] / 2)))}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $is_added $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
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

#==============================================================================
# Timing repair on the new cells
#==============================================================================
# Every old cell and net is dont_touch, so repair can only size the ECO's own
# cells and buffer its own nets. What it adds is legalized as above.
estimate_parasitics -placement
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $added {
  unset_dont_touch [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      unset_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}
foreach net $scan_links {
  set_dont_touch [get_nets [$net getName]]
}
repair_design
# The placement estimate of the displacement step read 46 ps better than the
# sign-off extraction on A0, and up to 128 ps better on the enable copy's
# paths in B0, so the new cells are repaired to 150 ps.
repair_timing -setup -skip_pin_swap -skip_gate_cloning -setup_margin 150
repair_timing -hold -skip_pin_swap -skip_gate_cloning -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# Repair's buffers take the ECO's names, so every new cell and net is known
# by its prefix.
foreach inst [$block getInsts] {
  if {[dict exists $placed_before [$inst getName]] || [dict exists $is_added $inst]} continue
  $inst rename b0_eco_[incr serial]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![dict exists $pins_before [$net getName]]} {
      $net rename b0_eco_net_[incr serial]
    }
  }
  lappend added $inst
  dict set is_added $inst 1
  dict set target $inst [centre $inst]
}
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set displacement 0.0
foreach inst $added {
  set gap [expr {[distance [centre $inst] [dict get $target $inst]] / $dbu}]
  set displacement [expr {max($displacement, $gap)}]
}
utl::report "ECO: [llength $added] new cells legalized, at most [format %.1f $displacement] um from their targets"

# Fillers that no new cell overlaps come back as they were.
set spans [dict create]
foreach inst $added {
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set clear 1
  if {[dict exists $spans $y]} {
    foreach span [dict get $spans $y] {
      if {$x < [lindex $span 1] && $x + [$master getWidth] > [lindex $span 0]} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} continue
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
utl::report "ECO: $restored of [llength $fillers] fillers restored"
check_placement -verbose
global_connect

estimate_parasitics -placement
report_step b0_placed [get_nets b0_victim_n_*]

#==============================================================================
# Wires of changed nets
#==============================================================================
# A net whose pin list changed loses its wire. Old cells did not move, so
# no other net needs one.
proc changed_nets {} {
  set nets {}
  foreach net [routed_nets] {
    set name [$net getName]
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
      lappend nets $net
    }
  }
  return $nets
}

set rerouted [dict create]
foreach net [changed_nets] {
  dict set rerouted [$net getName] 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# Routing only the changed nets, and then also the nets of every cell beside
# a new one, stopped on pins of unchanged cells without access (DRT-1231),
# as the A0 repair stage did. So every signal wire but the clock tree's is
# destroyed, and the router works again from the flow's guides, with new
# guides for the changed nets.
foreach net [routed_nets] {
  if {[$net getSigType] eq "CLOCK"} continue
  dict set rerouted [$net getName] 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "ECO: [dict size $rerouted] nets to route, every signal net but the clock tree's"

#==============================================================================
# Routing
#==============================================================================
# Every net keeps the flow's guides. Nets that keep their wires are not
# routed again unless a new wire needs their room.
global_route -end_incremental
write_db $::env(RESULTS_DIR)/b0_eco_placed.odb

detailed_route -output_drc $::env(REPORTS_DIR)/b0_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/b0_maze.log \
  -droute_end_iter 64 \
  -verbose 1

check_antennas -report_file $::env(REPORTS_DIR)/b0_antennas.log

set unrouted 0
foreach net [routed_nets] {
  if {[llength [net_pins $net]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  utl::error FLW 969 "$unrouted nets have no wire after the detailed route"
}

#==============================================================================
# Fill, supplies and counts
#==============================================================================
filler_placement -prefix B0_FILLER_ $::env(FILL_CELLS)
check_placement
global_connect

set counts [dict create added 0 removed 0 moved 0 resized 0 fill_added 0 fill_removed 0]
set changes {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  set fill [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
  if {![dict exists $placed_before $name]} {
    dict incr counts [expr {$fill ? "fill_added" : "added"}]
    if {!$fill} {
      lappend changes "added $name"
    }
    continue
  }
  lassign [dict get $placed_before $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    dict incr counts resized
    lappend changes "resized $name"
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    dict incr counts moved
    lappend changes "moved $name"
  }
}
dict for {name entry} $placed_before {
  if {[dict exists $present $name]} continue
  set fill [expr {[[$db findMaster [lindex $entry 0]] getType] eq "CORE_SPACER"}]
  dict incr counts [expr {$fill ? "fill_removed" : "removed"}]
  if {!$fill} {
    lappend changes "removed $name"
  }
}
utl::report "ECO cells: [dict get $counts added] added, [dict get $counts moved] moved,\
  [dict get $counts resized] resized, [dict get $counts removed] removed;\
  fillers [dict get $counts fill_removed] removed, [dict get $counts fill_added] added"
if {[dict get $counts added] + [dict get $counts moved] > 400} {
  utl::warn FLW 970 "More than 400 cells added and moved"
}

# Nets whose wire differs from A0's
set new_wires 0
set other_wires 0
foreach net [routed_nets] {
  set name [$net getName]
  set now [wire_print $net]
  set was [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : ""}]
  if {$now eq $was} continue
  if {[dict exists $rerouted $name]} {
    incr new_wires
  } else {
    incr other_wires
    lappend changes "rewired $name"
  }
}
set stream [open $::env(REPORTS_DIR)/b0_cells.txt w]
puts $stream [join [lsort $changes] \n]
close $stream
utl::report "ECO nets: $new_wires changed nets routed, $other_wires other nets with a changed wire"

#==============================================================================
# Output
#==============================================================================
write_db $::env(RESULTS_DIR)/6_final.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc

set stream [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $stream [join $chain_header \n]
dict for {chain members} [lsort -integer -stride 2 -index 0 $chains] {
  set position 0
  foreach member $members {
    lassign $member name clock inverts
    puts $stream "$chain\t$position\t$name\t$clock\t$inverts"
    incr position
  }
}
close $stream

write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(RESULTS_DIR)/6_final.def

#==============================================================================
# Timing after the change
#==============================================================================
estimate_parasitics -placement
report_step b0_routed [get_nets b0_victim_n_*]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $::env(REPORTS_DIR)/b0_drv.rpt
