###############################################################################
# port_registers.tcl  Output register beside the east ports
###############################################################################

# The placer leaves the resolver's output flops near their fan-in in the band
# (x from 37 to 207 um in A0), so their clock leaves spread across the die
# and the east port registers arrive apart. After global placement each
# res_out port's flop, and any inverter or buffer between them, moves beside
# the port, where the east port-register leaves are built (cts_repair.tcl)
# and the legalizer takes it. A placement region for them made the global
# placer diverge (GPL-0304).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set column [expr {[$core xMax] - round(1.5 * $dbu)}]

proc port_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set moved 0
foreach bterm [$block getBTerms] {
  if {![string match res_out_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst [port_driver [$bterm getNet]]

  # inverters and buffers in front of the port, then its flop
  for {set depth 0} {$depth < 4 && $inst ne ""} {incr depth} {
    $inst setLocation [expr {$column - [[$inst getMaster] getWidth]}] $y
    incr moved
    if {[[$inst getMaster] isSequential]} break
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    set inst [expr {$input eq "" ? "" : [port_driver $input]}]
  }
  if {$inst eq "" || ![[$inst getMaster] isSequential]} {
    utl::error FLW 941 "No output flop found behind [$bterm getName]"
  }
}
utl::report "Port registers: $moved cells moved beside the east ports"
