###############################################################################
# access_points.tcl  Preferred access point of every pin
###############################################################################

read_db $::env(TRACE_DB)
set block [ord::get_db_block]

#==============================================================================
# Pin access
#==============================================================================
if {$::env(TRACE_PIN_ACCESS)} {
  pin_access -verbose 1
}

#==============================================================================
# Access points of every signal pin
#==============================================================================
# One line per instance pin with its preferred access point, in the cell's
# own coordinates, or "none" where the pattern left the pin without one.
set units [$block getDbUnitsPerMicron]
set dump [open $::env(TRACE_OUT) w]
puts $dump "inst\tmaster\torient\tx\ty\tpin\tnet\tclass\tpreferred"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    set preferred {}
    foreach ap [$iterm getPrefAccessPoints] {
      lassign [$ap getPoint] ax ay
      lappend preferred [format "%s:%.3f,%.3f" [[$ap getLayer] getName] \
                           [expr {double($ax) / $units}] [expr {double($ay) / $units}]]
    }
    if {![llength $preferred]} { set preferred none }
    puts $dump [join [list [$inst getName] [$master getName] [$inst getOrient] $x $y \
                        [[$iterm getMTerm] getName] $net_name [$inst getPinAccessIdx] \
                        [join $preferred " "]] \t]
  }
}
close $dump
