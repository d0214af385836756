###############################################################################
# cts_repair.tcl  C0 bank clocks, port-register leaves, timing repair
###############################################################################

set block [ord::get_db_block]

#==============================================================================
# Bank clock pins
#==============================================================================
# Each bank joins the leaf net of the nearest flop that its root clock drives
# through buffers only, so it is clocked with the register tree. A leaf takes
# one bank at most: with four banks on one leaf its registers arrived 40 ps
# after the mean (r06, r09 trial).
proc leaf_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[leaf_root $net] ne "clk_core"} continue
  set box [$inst getBBox]
  lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                       [expr {([$box yMin] + [$box yMax]) / 2}] $net]
}

set taken {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf x y net
    if {[dict exists $taken $net]} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  [$inst findITerm clk] connect $best
  dict set taken $best 1
  utl::report [format "CTS: %s clock on %s, %.1f um away" [$inst getName] [$best getName] \
                 [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

#==============================================================================
# Port registers
#==============================================================================
# West: registers capturing hdr_in_*. East: registers launching res_out_*.
# Arrivals are the late ones at the slow corner.
proc clock_source {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc port_registers {} {
  set found {}
  foreach pin [get_fanout -from [get_ports hdr_in_*] -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] ne "D"} continue
    dict set found [$pin instance] west
  }
  foreach pin [get_fanin -to [get_ports res_out_*] -startpoints_only -flat] {
    if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ne "CLK"} continue
    dict set found [$pin instance] east
  }
  return $found
}

proc late_arrival {iterm} {
  set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# mean late arrival of every register of the clock, banks excluded
proc clock_mean {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [average [lmap pin [dict keys $pins] {get_property $pin arrival_max_rise}]]
}

proc report_port_registers {clock} {
  set clock_arrival [clock_mean $clock]
  set times {}
  set leaves {}
  dict for {register edge} [port_registers] {
    set clk [[sta::sta_to_db_inst $register] findITerm CLK]
    dict lappend times $edge [late_arrival $clk]
    dict set leaves $edge [[$clk getNet] getName] 1
  }
  foreach edge {west east} {
    set values [dict get $times $edge]
    set edge_arrival [average $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    utl::report [format "CTS: %-4s port registers %3d on %2d leaves, spread %5.1f ps, within %5.1f ps of their mean %.1f ps (%+.1f ps from the clock mean %.1f ps)" \
                   $edge [llength $values] [dict size [dict get $leaves $edge]] [expr {$high - $low}] \
                   [expr {max($high - $edge_arrival, $edge_arrival - $low)}] $edge_arrival \
                   [expr {$edge_arrival - $clock_arrival}] $clock_arrival]
  }
}

#==============================================================================
# Leaf buffers by database edit
#==============================================================================
# insert_buffer stops on the parasitics that the tree stage has estimated
# (EST-0104), so the far-sink, long-leaf and port buffers are made in the
# database.
proc buffer_sinks {net sinks x y name {cell BUFx12_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  $buffer setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block clknet_$name]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  foreach sink $sinks {
    $sink disconnect
    $sink connect $leaf
  }
  return $buffer
}

#==============================================================================
# Far sinks
#==============================================================================
# The tree builder leaves some registers on a leaf whose buffer stands far
# away (one at 120 um, r09), and their clock pins then miss the slew limit and
# arrive late. Each register more than 30 um from its leaf buffer moves to the
# nearest leaf buffer of the same clock gate. Those still far from their
# buffer get a new buffer of their own beside them, one for each leaf.
proc reattach_far_sinks {limit} {
  set block [ord::get_db_block]
  set reach [expr {$limit * [$block getDbUnitsPerMicron]}]
  set leaves {}
  foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set registers 0
    foreach iterm [$net getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr registers }
    }
    if {!$registers} continue
    set box [[$driver getInst] getBBox]
    dict set leaves $net [list [clock_source $net] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set moved 0
  set stranded {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clk [$inst findITerm CLK]
    set net [$clk getNet]
    if {![dict exists $leaves $net]} continue
    lassign [dict get $leaves $net] source x y
    set box [$inst getBBox]
    set inst_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set inst_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($x - $inst_x) + abs($y - $inst_y)}]
    if {$distance <= $reach} continue
    set best ""
    dict for {leaf entry} $leaves {
      lassign $entry leaf_source leaf_x leaf_y
      if {$leaf_source ne $source} continue
      set d [expr {abs($leaf_x - $inst_x) + abs($leaf_y - $inst_y)}]
      if {$d < $distance} {
        set best $leaf
        set distance $d
      }
    }
    if {$best eq "" || $best eq $net || $distance > $reach} {
      dict lappend stranded $net $clk
      continue
    }
    $clk disconnect
    $clk connect $best
    incr moved
  }
  set added 0
  set dbu [$block getDbUnitsPerMicron]
  set buffered 0
  dict for {net clks} $stranded {
    # groups of registers within the limit of each other's first
    while {[llength $clks]} {
      set first [[lindex $clks 0] getInst]
      set box [$first getBBox]
      set first_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set first_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set group {}
      set rest {}
      foreach clk $clks {
        set box [[$clk getInst] getBBox]
        set clk_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set clk_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($clk_x - $first_x) + abs($clk_y - $first_y) <= $reach} {
          lappend group [list $clk $clk_x $clk_y]
        } else {
          lappend rest $clk
        }
      }
      set clks $rest
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group])}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group])}]
      buffer_sinks $net [lmap entry $group {lindex $entry 0}] $x $y far_$added
      incr added
      incr buffered [llength $group]
    }
  }
  utl::report "CTS: $moved registers moved to a nearer leaf; $added buffers added beside $buffered others"
}

reattach_far_sinks 30

#==============================================================================
# Long leaves
#==============================================================================
# A leaf net that spans more than 40 um (half perimeter) slewed at 65 to
# 100 ps at TT even at its nearest registers (A0, r09). Its sinks are grouped
# within 18 um of the group's first and each group gets a buffer of its own beside
# it, so every sink of the leaf keeps the same number of buffers. In C0 a
# stash leaf of 34 um reached 63 ps at TT (r18), so C0 splits from 30 um.
proc split_long_leaves {span reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set long {}
  foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK clk}} { lappend sinks $iterm }
    }
    if {[llength $sinks] < 2} continue
    set box [$net getTermBBox]
    if {([$box dx] + [$box dy]) <= $span * $dbu} continue
    dict set long $net $sinks
  }
  set added 0
  dict for {net sinks} $long {
    set group_number 0
    while {[llength $sinks]} {
      set box [[lindex $sinks 0] getBBox]
      set first_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set first_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set group {}
      set rest {}
      foreach sink $sinks {
        set box [$sink getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($x - $first_x) + abs($y - $first_y) <= $reach * $dbu} {
          lappend group [list $sink $x $y]
        } else {
          lappend rest $sink
        }
      }
      set sinks $rest
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group])}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group])}]
      buffer_sinks $net [lmap entry $group {lindex $entry 0}] $x $y split_$added
      incr added
    }
  }
  utl::report "CTS: [dict size $long] leaves over $span um split into $added groups"
}

split_long_leaves 30 18
global_connect

#==============================================================================
# Constraints against the built tree
#==============================================================================
# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

#==============================================================================
# Port-register leaves
#==============================================================================
# Moving single port registers onto other tree leaves lengthened those leaves
# and never brought an edge within 30 ps of its mean (A0, 33 ps east at
# best). The port registers of each edge and clock source are instead taken
# off the tree and given leaves of their own, of equal size, behind a branch
# of their own, so that they differ only in leaf wire.
proc buffer_tree {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend nets $output }
    }
  }
  return $nets
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Items are {object x y}. The set is cut across its longer side, in
# proportion to the groups on either side, so the groups differ by one item
# at most.
proc split_even {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -real -index [expr {$width > $height ? 1 : 2}] $items]
  set lower [expr {$count / 2}]
  set cut [expr {round([llength $items] * $lower / double($count))}]
  return [concat [split_even [lrange $items 0 $cut-1] $lower] \
                 [split_even [lrange $items $cut end] [expr {$count - $lower}]]]
}

proc centroid {items} {
  return [list [average [lmap item $items {lindex $item 1}]] [average [lmap item $items {lindex $item 2}]]]
}

proc group_arrival {clks} {
  return [average [lmap clk $clks {late_arrival $clk}]]
}

report_port_registers clk_core

# port registers by edge and clock source
set port_groups {}
dict for {register edge} [port_registers] {
  set clk [[sta::sta_to_db_inst $register] findITerm CLK]
  dict lappend port_groups [list $edge [clock_source [$clk getNet]]] $clk
}

# Leaves and branches
# Each group is cut into equal leaves of at most 24 registers. A group of
# one leaf joins the tree with that leaf. Larger groups get a branch buffer,
# and a further level of branch buffers where they have more than 12 leaves.
# Branch buffers are BUFx16f. BUFx24 made the gated west branch 2 ps slower,
# because the field gate's ICGx1 then slews more into the head.
set leaf_size   24
set branch_size 12
set branch_cell BUFx16f_ASAP7_75t_L
set branches    {}
set old_leaves  {}
dict for {key clks} $port_groups {
  lassign $key edge source
  set sinks [lmap clk $clks {list $clk {*}[center [$clk getInst]]}]
  set groups [split_even $sinks [expr {([llength $sinks] + $leaf_size - 1) / $leaf_size}]]
  foreach clk $clks {
    dict set old_leaves [[$clk getNet] getName] 1
  }

  if {[$block findBTerm $source] ne "NULL"} {
    set top [[$block findBTerm $source] getNet]
  } else {
    set top [[[$block findInst $source] findITerm GCLK] getNet]
  }
  set name port_${edge}_[dict size $branches]

  if {[llength $groups] == 1} {
    set head [buffer_sinks $top $clks {*}[centroid $sinks] $name]
    dict set branches $head [list $edge $top $clks {}]
    utl::report "CTS: $edge port registers of $source, [llength $clks] on one leaf [$head getName]"
    continue
  }

  set spots [lmap group $groups {list $group {*}[centroid $group]}]
  set parts [split_even $spots [expr {([llength $spots] + $branch_size - 1) / $branch_size}]]
  set head [buffer_sinks $top {} {*}[centroid [lmap part $parts {list {} {*}[centroid $part]}]] $name $branch_cell]
  set leaves {}
  set part_number 0
  foreach part $parts {
    set driver $head
    if {[llength $parts] > 1} {
      set driver [buffer_sinks [[$head findITerm Y] getNet] {} {*}[centroid $part] ${name}_branch_[incr part_number] $branch_cell]
    }
    foreach spot $part {
      lassign $spot group x y
      lappend leaves [buffer_sinks [[$driver findITerm Y] getNet] [lmap sink $group {lindex $sink 0}] \
                        $x $y ${name}_[expr {[llength $leaves] + 1}]]
    }
  }
  dict set branches $head [list $edge $top $clks $leaves]
  utl::report [format "CTS: %s port registers of %s, %d on %d leaves of %d to %d, %d branch buffers behind %s" \
                 $edge $source [llength $clks] [llength $leaves] \
                 [tcl::mathfunc::min {*}[lmap group $groups {llength $group}]] \
                 [tcl::mathfunc::max {*}[lmap group $groups {llength $group}]] \
                 [expr {[llength $parts] > 1 ? [llength $parts] + 1 : 1}] [$head getName]]
}

# Tree buffers left without a load are removed, up to the first one that
# still drives something.
set removed 0
set idle [dict keys $old_leaves]
while {[llength $idle]} {
  set net [$block findNet [lindex $idle 0]]
  set idle [lrange $idle 1 end]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  lappend idle [$input getName]
}
utl::report "CTS: $removed idle tree buffers removed"
global_connect

# Until a branch joins the tree at its chosen net it is parked at the nearest
# pin of its own tree. Left on the clock port net, the east branch added
# 150 um of wire there and delayed the whole tree by 75 ps.
dict for {head entry} $branches {
  set top [lindex $entry 1]
  lassign [center $head] head_x head_y
  set best $top
  set best_distance 1e18
  foreach net [buffer_tree $top] {
    set driver [net_driver $net]
    if {$driver ne "" && [string match clkbuf_port_* [[$driver getInst] getName]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getInst] eq $head} continue
      lassign [center [$iterm getInst]] x y
      set distance [expr {abs($x - $head_x) + abs($y - $head_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  [$head findITerm A] disconnect
  [$head findITerm A] connect $best
}

# Leaf sizes
# Each leaf is sized once from its load, at 1.5 fF per unit of drive,
# and a leaf more than 2 ps off the median of its group then steps one size
# toward it. A step that leaves the leaf further off is taken back.
set sizes {BUFx2_ASAP7_75t_L 2 BUFx3_ASAP7_75t_L 3 BUFx4_ASAP7_75t_L 4 BUFx5_ASAP7_75t_L 5
           BUFx6f_ASAP7_75t_L 6 BUFx8_ASAP7_75t_L 8 BUFx10_ASAP7_75t_L 10 BUFx12_ASAP7_75t_L 12}
set load_per_drive 1.5
estimate_parasitics -placement
set scene [sta::cmd_scene]
set loads {}
dict for {head entry} $branches {
  foreach leaf [lindex $entry 3] {
    set load [expr {[[get_nets [[[$leaf findITerm Y] getNet] getName]] capacitance $scene max] * 1e15}]
    lappend loads $load
    set cell BUFx12_ASAP7_75t_L
    foreach {size drive} $sizes {
      if {$drive * $load_per_drive >= $load} {
        set cell $size
        break
      }
    }
    $leaf swapMaster [[ord::get_db] findMaster $cell]
  }
}
if {[llength $loads]} {
  utl::report [format "CTS: port leaves sized from loads of %.1f to %.1f fF" \
                 [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads]]
}

proc leaf_offsets {leaves} {
  set arrivals {}
  foreach leaf $leaves {
    set sinks [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    lappend arrivals [group_arrival $sinks]
  }
  set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
  return [lmap arrival $arrivals {expr {$arrival - $median}}]
}

set cells [dict keys $sizes]
set stepped 0
estimate_parasitics -placement
dict for {head entry} $branches {
  set leaves [lindex $entry 3]
  if {![llength $leaves]} continue
  set before [leaf_offsets $leaves]
  set moves {}
  foreach leaf $leaves offset $before {
    set size [lsearch $cells [[$leaf getMaster] getName]]
    if {$offset < -2.0 && $size > 0} {
      incr size -1
    } elseif {$offset > 2.0 && $size < [llength $cells] - 1} {
      incr size
    } else {
      continue
    }
    dict set moves $leaf [list [[$leaf getMaster] getName] $offset]
    $leaf swapMaster [[ord::get_db] findMaster [lindex $cells $size]]
  }
  if {![llength $moves]} continue
  estimate_parasitics -placement
  foreach leaf $leaves offset [leaf_offsets $leaves] {
    if {![dict exists $moves $leaf]} continue
    lassign [dict get $moves $leaf] cell old
    if {abs($offset) >= abs($old)} {
      $leaf swapMaster [[ord::get_db] findMaster $cell]
    } else {
      incr stepped
    }
  }
}
utl::report "CTS: $stepped port leaves stepped toward the median of their group"

# Branch input
# A group joins its own clock source's tree at the pin, within 60 um, whose
# slow arrival plus the group's measured delay lands nearest the target. The
# delay depends on the input slew, so it is measured again after each try,
# and the best of four tries is kept. The largest group of an edge aims at
# the clock mean, and the others of that edge at what it reaches.
proc join_tree {head top clks target} {
  set span [expr {60 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set input [$head findITerm A]
  lassign [center $head] head_x head_y
  set tried {}
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set arrival [group_arrival $clks]
    dict set tried [$input getNet] [expr {$arrival - $target}]
    set delay [expr {$arrival - [late_arrival $input]}]
    set best ""
    foreach net [buffer_tree $top] {
      set driver [net_driver $net]
      if {[dict exists $tried $net]} continue
      if {$driver ne "" && [string match clkbuf_port_* [[$driver getInst] getName]]} continue
      foreach iterm [$net getITerms] {
        if {$iterm eq $input} continue
        lassign [center [$iterm getInst]] x y
        if {abs($x - $head_x) + abs($y - $head_y) > $span} continue
        set error [expr {abs([late_arrival $iterm] + $delay - $target)}]
        if {$best eq "" || $error < $best_error} {
          set best $net
          set best_error $error
        }
      }
    }
    if {$best eq ""} break
    $input disconnect
    $input connect $best
  }
  set best [lindex [lsort -real -index 1 [lmap {net offset} $tried {list $net [expr {abs($offset)}]}]] 0 0]
  $input disconnect
  $input connect $best
  estimate_parasitics -placement
  return [list $best [group_arrival $clks]]
}

# largest group of each edge first
set order [lsort -integer -decreasing -index 1 [lmap {head entry} $branches {list $head [llength [lindex $entry 2]]}]]
set clock_arrival [clock_mean clk_core]
set edge_targets {}
foreach item $order {
  set head [lindex $item 0]
  lassign [dict get $branches $head] edge top clks
  set target [expr {[dict exists $edge_targets $edge] ? [dict get $edge_targets $edge] : $clock_arrival}]
  lassign [join_tree $head $top $clks $target] net arrival
  if {![dict exists $edge_targets $edge]} {
    dict set edge_targets $edge $arrival
  }
  utl::report [format "CTS: %s on %s, %+.1f ps from the clock mean, %+.1f ps from its target" \
                 [$head getName] [$net getName] [expr {$arrival - $clock_arrival}] [expr {$arrival - $target}]]
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_port_registers clk_core

#==============================================================================
# Repair
#==============================================================================
# The far-sink and long-leaf buffers shift about a fifth of the registers by
# one buffer, and hold repair then needs more than the default 20% of buffers.
repair_timing_helper -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
