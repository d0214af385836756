###############################################################################
# macro_straps.tcl  M9 supply straps and stacks over every bank
###############################################################################
#
# openroad -exit -no_splash -no_init scripts/macro_straps.tcl, with
#   STRAPS_DB     layout database (.odb) with its power grid
#   STRAPS_MIN    straps of each supply net needed over a bank (default 1)

proc verdict {ok text} {
  puts [string repeat - 72]
  puts "MACRO_STRAPS [expr {$ok ? "PASS" : "FAIL"}]  $text"
  exit [expr {$ok ? 0 : 1}]
}

set needed [expr {[info exists ::env(STRAPS_MIN)] ? $::env(STRAPS_MIN) : 1}]

if {![info exists ::env(STRAPS_DB)] || ![file readable $::env(STRAPS_DB)]} {
  verdict 0 "no readable database in STRAPS_DB"
}
read_db [file normalize $::env(STRAPS_DB)]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

#==============================================================================
# Straps and stacks by supply net
#==============================================================================
# Each bank is fed by the M9 straps that lie wholly over it, through the M8
# straps beneath them and the via stacks that land on its M4 supply stripes.
set straps {}
set stacks {}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    verdict 0 "no supply net $net"
  }
  dict set straps $net {}
  dict set stacks $net {}
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M4"} {
          dict lappend stacks $net [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                         [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      } elseif {[[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

#==============================================================================
# Each bank
#==============================================================================
set macros   0
set failures {}
set fewest   ""
puts [format "%-36s %8s %6s %6s %8s %8s" bank "width" "VDD" "VSS" "VDD vias" "VSS vias"]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set box [$inst getBBox]
  set counts {}
  foreach net {VDD VSS} {
    set over 0
    foreach strap [dict get $straps $net] {
      lassign $strap x0 y0 x1 y1
      if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 <= [$box yMin] && $y1 >= [$box yMax]} {
        incr over
      }
    }
    set landed 0
    foreach point [dict get $stacks $net] {
      lassign $point x y
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        incr landed
      }
    }
    dict set counts $net [list $over $landed]
    if {$over < $needed || $landed == 0} {
      lappend failures "[$inst getName] $net: $over straps, $landed stacks on M4"
    }
    if {$fewest eq "" || $over < $fewest} {
      set fewest $over
    }
  }
  puts [format "%-36s %8.2f %6d %6d %8d %8d" [$inst getName] [expr {double([$box getDX]) / $dbu}] \
          [lindex [dict get $counts VDD] 0] [lindex [dict get $counts VSS] 0] \
          [lindex [dict get $counts VDD] 1] [lindex [dict get $counts VSS] 1]]
}

foreach failure $failures {
  puts "FAILED $failure"
}
puts "design: [file normalize $::env(STRAPS_DB)]"

if {$macros == 0} {
  verdict 0 "no macros in the design"
}
verdict [expr {[llength $failures] == 0}] \
  "$macros banks, fewest M9 straps of one supply over a bank $fewest (needed $needed), [llength $failures] short"
