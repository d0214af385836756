###############################################################################
# macro_place.tcl  C0 bank rows, offset toward the east
###############################################################################

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

#==============================================================================
# Banks by table and way
#==============================================================================
# Instance names end in key_a0 .. result_b3 (bank kind, table, way); the
# master decides the size.
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {![regexp {(key|result)_([ab])([0-3])[./]u_macro$} [$inst getName] -> kind table way]} {
    utl::error FLW 910 "Unexpected macro [$inst getName]"
  }
  dict set banks $table $way $kind $inst
  dict set size $kind [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

#==============================================================================
# Row geometry
#==============================================================================
# Each way is a key bank and its result bank with their pin edges facing a
# shared channel; the four pairs of a table abut back to back.
lassign [dict get $size key]    key_width    bank_height
lassign [dict get $size result] result_width result_height
set channel    $::env(BANK_CHANNEL)
set pair_width [expr {$key_width + $channel + $result_width}]
set row_width  [expr {4 * $pair_width}]

set core_left   [microns [$core xMin]]
set core_right  [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top    [microns [$core yMax]]
# The rows start BANK_ROW_WEST from the west core edge, so the hash has the
# wider flank and the resolver, stash and ring the narrower east one.
set row_left    [expr {$core_left + $::env(BANK_ROW_WEST)}]
if {$row_left + $row_width > $core_right} {
  utl::error FLW 911 "Bank rows of $row_width um do not fit east of $row_left"
}

# Pins sit on the left edge of the LEF (address at the top). South row: key
# MY (FN) and result R0 (N) put them face to face with the address toward the
# band; north row: key R180 (S) and result MX (FS) do the same upside down.
set placement {
  a {key MY   result R0}
  b {key R180 result MX}
}

#==============================================================================
# Placement
#==============================================================================
# place_macro lifts a bank onto the next position that puts its pins on the
# M4 tracks, so the north row is asked for one track below the core edge.
set track 0.048
foreach table {a b} {
  if {$table eq "a"} {
    set y $core_bottom
  } else {
    set y [expr {$core_top - $bank_height - $track}]
  }
  for {set way 0} {$way < 4} {incr way} {
    set pair_left [expr {$row_left + $way * $pair_width}]
    dict set locations [dict get $banks $table $way key] \
      [list $pair_left $y [dict get $placement $table key]]
    dict set locations [dict get $banks $table $way result] \
      [list [expr {$pair_left + $key_width + $channel}] $y [dict get $placement $table result]]
  }
}

dict for {inst location} $locations {
  lassign $location x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

utl::report [format "Bank rows: %.2f um from x = %.2f, channel %.2f um" $row_width $row_left $channel]
