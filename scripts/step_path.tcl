###############################################################################
# step_path.tcl  Slack of the displacement step path at SS
###############################################################################
#
# openroad -exit -no_splash -no_init scripts/step_path.tcl, with
#   STEP_DB       routed database (.odb)
#   STEP_SPEF     parasitics of the sign-off extraction at SS
#   STEP_LIMIT    least slack in ps that the step path must keep (150)
#   STEP_SDC      functional constraints (constraints/fortore_hmm_func.sdc)
#
# The displacement step path (specification, section 11) starts at the step
# register, which holds the entry being moved, and at the registers that pick
# the way it goes to: the round-robin pointer and, in B0, the enable copy and
# the clones of the step register's priority bits. It ends at the address,
# data and enable pins of the banks. The script times the path in the
# functional mode at SS with the sign-off extraction, as the sign-off does,
# and holds its worst slack to STEP_LIMIT.

set root  [file normalize [file dirname [info script]]/..]
set limit [expr {[info exists ::env(STEP_LIMIT)] ? $::env(STEP_LIMIT) : 150.0}]
set sdc   [expr {[info exists ::env(STEP_SDC)] ? $::env(STEP_SDC) : "$root/constraints/fortore_hmm_func.sdc"}]

proc verdict {ok text} {
  puts [string repeat - 72]
  puts "STEP_PATH [expr {$ok ? "PASS" : "FAIL"}]  $text"
  exit [expr {$ok ? 0 : 1}]
}

foreach name {STEP_DB STEP_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    verdict 0 "no readable file in $name"
  }
}
if {![file readable $sdc]} {
  verdict 0 "no readable constraints in $sdc"
}

#==============================================================================
# Libraries at SS, database, parasitics and constraints
#==============================================================================
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7

proc flow_list {name} {
  global root
  set line [exec make --no-print-directory -f $::env(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$root/flow/config.mk WORK_HOME=$root/build/flow print-$name]
  if {![regexp "^$name: (.*)\$" $line -> files] || [llength $files] == 0} {
    verdict 0 "the flow gives no $name"
  }
  return $files
}

foreach library [concat [flow_list WC_NLDM_LIB_FILES] [flow_list ADDITIONAL_LIBS]] {
  read_liberty $library
}
read_db [file normalize $::env(STEP_DB)]
read_spef [file normalize $::env(STEP_SPEF)]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
report_units

#==============================================================================
# Start and end points
#==============================================================================
set step    [get_cells -quiet u_core.u_engine.step_way*.key_word*]
set picks   [get_cells -quiet {u_core.u_engine.round_robin* u_core.u_engine.victim_policy_copy*}]
if {[llength $step] == 0} {
  verdict 0 "no step register cells (u_core.u_engine.step_way*.key_word*) in the database"
}
if {[llength [get_cells -quiet u_core.u_engine.round_robin*]] == 0} {
  verdict 0 "no round-robin pointer cells (u_core.u_engine.round_robin*) in the database"
}
set starts [concat $step $picks]
puts [format "STARTS %d step register cells (clones included), %d pointer and policy cells" \
        [llength $step] [llength $picks]]

set groups {}
foreach {label master} {key fakeram_256x64 result fakeram7_256x32} {
  set banks [get_cells -quiet -filter "ref_name == $master" *]
  if {[llength $banks] == 0} {
    verdict 0 "no $label bank ($master) in the database"
  }
  set pins {}
  foreach pin [get_pins -of_objects $banks] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
      lappend pins $pin
    }
  }
  lappend groups $label $pins
}

#==============================================================================
# Paths
#==============================================================================
set worst ""
set failures {}
foreach {label pins} $groups {
  set paths [find_timing_paths -path_delay max -from $starts -to $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    verdict 0 "no timed path from the step register to the $label banks"
  }
  set path  [lindex $paths 0]
  # in the Liberty time unit, ps for this kit (report_units above)
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  puts [format "STEP %-6s banks: slack %7.1f ps, from %s to %s" $label $slack $start $end]
  report_checks -path_delay max -from $starts -to $pins -digits 1 -fields {slew cap fanout}
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$slack < $limit} {
    lappend failures "$label banks [format %.1f $slack] ps"
  }
}

if {[llength $failures]} {
  verdict 0 "step path below $limit ps: [join $failures {, }]"
}
verdict 1 [format "worst step path slack %.1f ps at SS, limit %.1f ps" $worst $limit]
