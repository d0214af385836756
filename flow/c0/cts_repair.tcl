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
# Port budgets count from the mean register arrival, and the port registers
# of each edge must arrive together. A port register that arrives far from
# its edge's mean is moved to the net, among its own clock path's upper nets
# and the nearby leaves behind the same clock gate, whose arrival lies
# nearest that mean. Arrivals are the late ones at the slow corner.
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

# mean late arrival of the port registers of each edge
proc edge_means {registers} {
  set times {}
  dict for {register edge} $registers {
    set clk [[sta::sta_to_db_inst $register] findITerm CLK]
    if {$clk eq "NULL"} continue
    dict lappend times $edge [late_arrival $clk]
  }
  return [dict map {edge values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

proc late_arrival {iterm} {
  set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc balance_port_registers {clock limit radius} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [::clock_arrival::measure $clock] name pins means

  # registers, and the mean late arrival at their leaves
  set arrival {}
  set own_arrival {}
  foreach pin [dict keys $pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set time [get_property $pin arrival_max_rise]
    dict set own_arrival $iterm $time
    dict lappend arrival [$iterm getNet] $time
  }
  set leaves {}
  dict for {net times} $arrival {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set box [[$driver getInst] getBBox]
    dict set leaves $net [list [clock_source $net] \
                            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }

  set registers [port_registers]
  set edge_mean [edge_means $registers]

  # the clock gate or port behind most registers of each edge
  set counts {}
  dict for {register edge} $registers {
    set clk [[sta::sta_to_db_inst $register] findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} continue
    dict incr counts [list $edge [clock_source [$clk getNet]]]
  }
  set majority {}
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    lassign $key edge source
    if {![dict exists $majority $edge]} { dict set majority $edge $source }
  }

  set moved 0
  set worst 0.0
  set added {}
  set buffered {}
  dict for {register edge} $registers {
    set inst [sta::sta_to_db_inst $register]
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || ![dict exists $own_arrival $clk]} continue
    set own [dict get $own_arrival $clk]
    set net [$clk getNet]
    set source [clock_source $net]

    # The west registers behind the field gate read 18 ps later against the
    # ungated tree in this estimate than at sign-off (r10: +19 ps here, +37
    # ps there), so a west register off that gate aims that far ahead of
    # the mean.
    set mean [dict get $edge_mean $edge]
    if {$edge eq "west" && $source ne [dict get $majority west]} {
      set mean [expr {$mean - 18.0}]
    }
    set off [expr {abs($own - $mean)}]
    if {$off <= $limit} continue
    set box [$inst getBBox]
    set inst_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set inst_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # candidates: nearby leaves of the same gate, then the upper nets of the
    # register's own clock path
    set candidates {}
    dict for {leaf entry} $leaves {
      lassign $entry leaf_source x y time
      if {$leaf eq $net || $leaf_source ne $source} continue
      if {abs($x - $inst_x) + abs($y - $inst_y) > $radius * $dbu} continue
      lappend candidates [list $leaf $time]
    }
    set uppers {}
    set upper $net
    for {set level 0} {$level < 3} {incr level} {
      set driver [net_driver $upper]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set upper [[[$driver getInst] findITerm A] getNet]
      set above [net_driver $upper]
      if {$above eq "" || ![string match BUF* [[[$above getInst] getMaster] getName]]} break
      set box [[$above getInst] getBBox]
      if {abs(([$box xMin] + [$box xMax]) / 2 - $inst_x) + abs(([$box yMin] + [$box yMax]) / 2 - $inst_y) > 2 * $radius * $dbu} continue
      lappend candidates [list $upper [late_arrival $above]]
      lappend uppers [list $upper [late_arrival $above]]
    }

    set best ""
    set best_off $off
    foreach candidate $candidates {
      lassign $candidate target time
      if {[dict exists $added $target] && [dict get $added $target] >= 3} continue
      if {abs($time - $mean) + 5.0 < $best_off} {
        set best $target
        set best_off [expr {abs($time - $mean)}]
      }
    }
    set name [get_full_name $register]
    if {$best eq ""} {
      # A late register with no nearer net takes a buffer of its own on the
      # upper net whose arrival lies about one buffer and its wire (50 ps at
      # the slow corner) ahead of the mean.
      set buffer_delay 50.0
      set upper_best ""
      foreach candidate $uppers {
        lassign $candidate target time
        if {$time >= $mean || $own <= $mean} continue
        if {$upper_best eq "" || abs($time + $buffer_delay - $mean) < abs($upper_time + $buffer_delay - $mean)} {
          set upper_best $target
          set upper_time $time
        }
      }
      if {$upper_best ne "" && abs($upper_time + $buffer_delay - $mean) + 5.0 < $off} {
        dict lappend buffered $upper_best [list $clk $inst_x $inst_y]
        utl::report [format "CTS: port register %s %+.1f ps off the %s mean, to a buffer on %s (%.1f ps)" \
                       $name [expr {$own - $mean}] $edge [$upper_best getName] $upper_time]
        incr moved
        continue
      }
      utl::report [format "CTS: port register %s stays %+.1f ps off the %s mean" $name [expr {$own - $mean}] $edge]
      set worst [expr {max($worst, $off)}]
      continue
    }
    $clk disconnect
    $clk connect $best
    dict incr added $best
    incr moved
    utl::report [format "CTS: port register %s from %+.1f ps to about %.1f ps off the %s mean, on %s" \
                   $name [expr {$own - $mean}] $best_off $edge [$best getName]]
  }
  set count 0
  dict for {net group} $buffered {
    set x [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group]))}]
    buffer_sinks $net [lmap entry $group {lindex $entry 0}] $x $y port_[incr count]
  }
  utl::report [format "CTS: %d port registers moved; %.1f ps the largest offset left unmoved" $moved $worst]
}

proc report_port_registers {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  foreach pin [dict keys $pins] {
    lappend times [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set registers [port_registers]
  dict for {edge edge_mean} [edge_means $registers] {
    set worst 0.0
    set at ""
    dict for {register side} $registers {
      if {$side ne $edge} continue
      set clk [[sta::sta_to_db_inst $register] findITerm CLK]
      if {$clk eq "NULL"} continue
      set off [expr {abs([late_arrival $clk] - $edge_mean)}]
      if {$off > $worst} {
        set worst $off
        set at [get_full_name $register]
      }
    }
    utl::report [format "CTS: %s port registers within %.1f ps of their mean %.1f ps (all registers %.1f ps), worst %s" \
                   $edge $worst $edge_mean $mean $at]
  }
}

#==============================================================================
# Leaf buffers by database edit
#==============================================================================
# insert_buffer stops on the parasitics that the tree stage has estimated
# (EST-0104), so the far-sink and long-leaf buffers are made in the database.
proc buffer_sinks {net sinks x y name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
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
# 100 ps at TT even at its nearest registers (r09). Its sinks are grouped
# within 18 um of the group's first and each group gets a buffer of its own beside
# it, so every sink of the leaf keeps the same number of buffers.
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

split_long_leaves 40 18
global_connect

#==============================================================================
# Constraints against the built tree
#==============================================================================
# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

#==============================================================================
# Port register offsets
#==============================================================================
# Each port register is held to the mean of its own edge. Offsets over 12 ps
# are moved, to nets within 40 um (upper nets 80 um), at most three to a net.
# Against the mean of the whole clock, 20 ps here left three west registers
# 37 ps from the west mean at sign-off, over the 30 ps limit (r10).
# A second pass takes the registers that the first one's moves pushed out.
report_port_registers clk_core
balance_port_registers clk_core 12.0 40
estimate_parasitics -placement
balance_port_registers clk_core 12.0 40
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
