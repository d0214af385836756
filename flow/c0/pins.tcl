###############################################################################
# pins.tcl  C0 ports in A0's order and positions
###############################################################################

# The decoder, the steering block and the ring abut C0 as they abut A0, so
# every port keeps A0's order along its edge. West, east and south ports keep
# A0's coordinates, which all lie within C0's edges. The ring ports keep A0's
# spacing and start 5 um east of the bank row, because C0's row ends further
# west of the die's east edge than A0's.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

#==============================================================================
# A0 order
#==============================================================================
set table [open $::env(C0_PIN_ORDER)]
set ports {}
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string match "edge\t*" $line]} continue
  lassign [split $line "\t"] edge position name layer width height
  dict lappend ports $edge [list $position $name $layer $width $height]
}
close $table

set expected 0
dict for {edge list} $ports {
  incr expected [llength $list]
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$signal_ports != $expected} {
  utl::error FLW 921 "$signal_ports ports in the block, $expected in $::env(C0_PIN_ORDER)"
}

#==============================================================================
# Ring ports east of the bank row
#==============================================================================
set row_right [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_right [expr {max($row_right, [[$inst getBBox] xMax])}]
  }
}
set ring_start [expr {double($row_right) / $dbu + 5.0}]
set ring_first [lindex [lindex [dict get $ports north] 0] 0]
set ring_shift [expr {round(($ring_start - $ring_first) / 0.048 + 0.5) * 0.048}]

#==============================================================================
# Placement
#==============================================================================
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top   [expr {double([$die yMax]) / $dbu}]
dict for {edge list} $ports {
  foreach port $list {
    lassign $port position name layer width height
    switch -- $edge {
      west  { set location [list [expr {$width / 2.0}] $position] }
      east  { set location [list [expr {$die_right - $width / 2.0}] $position] }
      north { set location [list [expr {$position + $ring_shift}] [expr {$die_top - $height / 2.0}]] }
      south { set location [list $position [expr {$height / 2.0}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size [list $width $height] -force_to_die_boundary
  }
}
utl::report [format "Pins: %d ports in A0's order, ring ports shifted %.3f um" $expected $ring_shift]
