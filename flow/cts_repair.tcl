###############################################################################
# cts_repair.tcl  Bank clocks on register leaves, then timing repair
###############################################################################

set block [ord::get_db_block]

#==============================================================================
# Bank clock pins
#==============================================================================
# Each bank joins the leaf net of the nearest flop that its root clock drives
# through buffers only, so it is clocked with the register tree.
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

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  [$inst findITerm clk] connect $best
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
# path that arrives far from the mean is moved to a nearby leaf net of the
# same clock gate whose registers arrive nearer to it, at the slow corner.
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

proc balance_port_registers {clock limit radius} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [::clock_arrival::measure $clock] name pins means
  set corner [lindex [lsort -stride 2 -index 1 -real -decreasing $means] 0]
  set mean [dict get $means $corner]

  # leaf nets: their source, driver place and the mean of their registers
  set arrival {}
  set own_arrival {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    dict set own_arrival $iterm [dict get $corners $corner]
    dict lappend arrival $net [dict get $corners $corner]
  }
  set leaves {}
  dict for {net times} $arrival {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} continue
    set box [[$driver getInst] getBBox]
    dict set leaves $net [list [clock_source $net] \
                            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] 0]
  }

  set moved 0
  set worst 0.0
  foreach register [port_registers] {
    set inst [sta::sta_to_db_inst $register]
    set name [get_full_name $register]
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || ![dict exists $own_arrival $clk]} continue
    set net [$clk getNet]
    set own [dict get $own_arrival $clk]
    set off [expr {abs($own - $mean)}]
    if {$off <= $limit} continue
    lassign [dict get $leaves $net] source
    set box [$inst getBBox]
    set inst_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set inst_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_off $off
    dict for {leaf entry} $leaves {
      lassign $entry leaf_source x y time added
      if {$leaf eq $net || $leaf_source ne $source || $added >= 3} continue
      if {abs($x - $inst_x) + abs($y - $inst_y) > $radius * $dbu} continue
      if {abs($time - $mean) + 5e-12 < $best_off} {
        set best $leaf
        set best_off [expr {abs($time - $mean)}]
      }
    }
    if {$best eq ""} {
      utl::report [format "CTS: port register %s stays %+.1f ps off the mean" $name [expr {($own - $mean) * 1e12}]]
      set worst [expr {max($worst, $off)}]
      continue
    }
    $clk disconnect
    $clk connect $best
    dict set leaves $best [lreplace [dict get $leaves $best] 4 4 [expr {[lindex [dict get $leaves $best] 4] + 1}]]
    incr moved
    utl::report [format "CTS: port register %s from %.1f to %.1f ps off the mean" \
                   $name [expr {$off * 1e12}] [expr {$best_off * 1e12}]]
  }
  utl::report [format "CTS: %d port registers moved; %.1f ps the largest offset left unmoved" \
                 $moved [expr {$worst * 1e12}]]
}

# Offsets over 20 ps are moved, to leaves within 40 um, at most three to a
# leaf. After routing the offsets grew by about half again (r06: 48 ps at
# placement, 79 ps at sign-off), and the limit is 62.5 ps.
balance_port_registers clk_core 20e-12 40
estimate_parasitics -placement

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
