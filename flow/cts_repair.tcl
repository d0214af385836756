###############################################################################
# cts_repair.tcl  Bank clocks on register leaves, then timing repair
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
# Constraints against the built tree
#==============================================================================
# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

#==============================================================================
# Port registers
#==============================================================================
# Port budgets count from the mean register arrival. A register on a port
# path that arrives far from the mean is moved to the net, among its own
# clock path's upper nets and the nearby leaves behind the same clock gate,
# whose arrival lies nearest the mean. Arrivals are the late ones at the slow
# corner.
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
    dict set found [$pin instance] 1
  }
  foreach pin [get_fanin -to [get_ports res_out_*] -startpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    dict set found [$pin instance] 1
  }
  return [dict keys $found]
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
  set mean [expr {[tcl::mathop::+ {*}[dict values $own_arrival]] / [dict size $own_arrival]}]
  set leaves {}
  dict for {net times} $arrival {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set box [[$driver getInst] getBBox]
    dict set leaves $net [list [clock_source $net] \
                            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }

  set moved 0
  set worst 0.0
  set added {}
  foreach register [port_registers] {
    set inst [sta::sta_to_db_inst $register]
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || ![dict exists $own_arrival $clk]} continue
    set own [dict get $own_arrival $clk]
    set off [expr {abs($own - $mean)}]
    if {$off <= $limit} continue
    set net [$clk getNet]
    set source [clock_source $net]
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
      utl::report [format "CTS: port register %s stays %+.1f ps off the mean" $name [expr {$own - $mean}]]
      set worst [expr {max($worst, $off)}]
      continue
    }
    $clk disconnect
    $clk connect $best
    dict incr added $best
    incr moved
    utl::report [format "CTS: port register %s from %+.1f ps to about %.1f ps off the mean, on %s" \
                   $name [expr {$own - $mean}] $best_off [$best getName]]
  }
  utl::report [format "CTS: %d port registers moved; %.1f ps the largest offset left unmoved" $moved $worst]
}

proc report_port_registers {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  set registers {}
  foreach pin [dict keys $pins] {
    lappend times [get_property $pin arrival_max_rise]
    dict set registers [sta::sta_to_db_pin $pin] 1
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set worst 0.0
  set at ""
  foreach register [port_registers] {
    set clk [[sta::sta_to_db_inst $register] findITerm CLK]
    if {$clk eq "NULL" || ![dict exists $registers $clk]} continue
    set off [expr {abs([late_arrival $clk] - $mean)}]
    if {$off > $worst} {
      set worst $off
      set at [get_full_name $register]
    }
  }
  utl::report [format "CTS: port registers within %.1f ps of the mean late arrival %.1f ps, worst %s" $worst $mean $at]
}

# Offsets over 20 ps are moved, to nets within 40 um (upper nets 80 um), at
# most three to a net. After routing the offsets grew by about half again
# (r06: 48 ps at placement, 79 ps at sign-off), and the limit is 62.5 ps.
report_port_registers clk_core
balance_port_registers clk_core 20.0 40
estimate_parasitics -placement
report_port_registers clk_core

#==============================================================================
# Repair
#==============================================================================
repair_timing_helper
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
