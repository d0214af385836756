###############################################################################
# placement_table.tcl  Placement of every instance as a table
###############################################################################

read_db $::env(TRACE_DB)
set block [ord::get_db_block]

set dump [open $::env(TRACE_OUT) w]
puts $dump "inst\tmaster\ttype\torient\tstatus\tx\ty\twidth\theight"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $dump [join [list [$inst getName] [[$inst getMaster] getName] [[$inst getMaster] getType] \
                      [$inst getOrient] [$inst getPlacementStatus] [$box xMin] [$box yMin] \
                      [$box getDX] [$box getDY]] \t]
}
close $dump
