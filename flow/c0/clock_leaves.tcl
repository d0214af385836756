###############################################################################
# clock_leaves.tcl  Clock leaves over the TT slew limit
###############################################################################

# The clock-pin slew limit holds at TT. This session times the typical
# corner on the sign-off extraction of the finish database and lists every
# leaf net with a register or bank clock pin within 4 ps of the limit, which
# the repair stage reports without changing the tree.
read_db $::env(LEAVES_DB)
set block [ord::get_db_block]

foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(LEAVES_SPEF)

set limit [expr {$::env(LEAVES_SLEW_LIMIT) - 4.0}]
set leaves {}
set worst 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {CLK clk} || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      dict set leaves [[$iterm getNet] getName] 1
    }
  }
}

set output [open $::env(LEAVES_OUTPUT) w]
foreach net [dict keys $leaves] {
  puts $output $net
}
close $output
utl::report [format "Clock leaves: %d with pins over %.1f ps at TT, worst clock pin %.1f ps" \
               [dict size $leaves] $limit $worst]
