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
