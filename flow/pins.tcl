###############################################################################
# pins.tcl  Port edges by interface
###############################################################################

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

#==============================================================================
# Ports by edge
#==============================================================================
set edges {
  west  {^(clk_core|rst_core_n|hdr_in_.*)$}
  east  {^res_out_.*$}
  north {^(clk_ring|rst_ring_n|ring_(in|out)_.*)$}
  south {^scan_.*$}
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set found 0
  dict for {edge pattern} $edges {
    if {[regexp $pattern $name]} {
      dict lappend ports $edge $name
      set found 1
      break
    }
  }
  if {!$found} {
    utl::error FLW 920 "Port $name has no planned edge"
  }
}

#==============================================================================
# Spans beside the bank rows
#==============================================================================
# Ring ports go to the north edge east of the bank row, above the ring logic;
# scan ports to the south edge west of it.
set row_left  [$die xMax]
set row_right [$die xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set row_left  [expr {min($row_left, [$box xMin])}]
  set row_right [expr {max($row_right, [$box xMax])}]
}
set clearance [expr {round(5.0 * $dbu)}]
set ring_span [format "%.3f-%.3f" [expr {double($row_right + $clearance) / $dbu}] \
                 [expr {double([$die xMax] - $clearance) / $dbu}]]
set scan_span [format "%.3f-%.3f" [expr {double([$die xMin] + $clearance) / $dbu}] \
                 [expr {double($row_left - $clearance) / $dbu}]]

#==============================================================================
# Constraints
#==============================================================================
set_io_pin_constraint -pin_names [dict get $ports west]  -region left:*
set_io_pin_constraint -pin_names [dict get $ports east]  -region right:*
set_io_pin_constraint -pin_names [dict get $ports north] -region top:$ring_span
set_io_pin_constraint -pin_names [dict get $ports south] -region bottom:$scan_span
