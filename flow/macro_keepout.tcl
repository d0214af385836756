###############################################################################
# macro_keepout.tcl  Placement blockage over each bank row
###############################################################################

# The bank channels have no rows, so a hard blockage over each row of banks
# and its halo keeps the global placer from parking cells there. It is made
# after the macro placer, which counts blockages and banks twice.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]

set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [$box yMin]
  if {[dict exists $rows $key]} {
    lassign [dict get $rows $key] x0 y0 x1 y1
    dict set rows $key [list [expr {min($x0, [$box xMin])}] $y0 \
                             [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set rows $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set core [$block getCoreArea]
dict for {key extent} $rows {
  lassign $extent x0 y0 x1 y1
  odb::dbBlockage_create $block \
    [expr {$x0 - $halo_x}] [expr {max([$core yMin], $y0 - $halo_y)}] \
    [expr {$x1 + $halo_x}] [expr {min([$core yMax], $y1 + $halo_y)}]
}
utl::report "Keep-outs: [dict size $rows] bank rows blocked"
