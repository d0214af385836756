###############################################################################
# clock_report.tcl  Clock tree latency, skew, slew and port registers
###############################################################################
#
# openroad -exit -no_splash -no_init scripts/clock_report.tcl, with
#   CLOCK_DB          database with a built clock tree (.odb)
#   CLOCK_SPEF        parasitics (default: the .spef beside the database)
#   CLOCK_PORT_LIMIT  port register offset from its edge's mean, ps (30)
#   CLOCK_SLEW_LIMIT  register and macro clock-pin slew at TT, ps (60)
#   CLOCK_SDC_DIR     folder of the mode constraints (constraints)
#   CLOCK_WORK        run folder (build/scripts/clock_report)

set root        [file normalize [file dirname [info script]]/..]
set port_limit  [expr {[info exists ::env(CLOCK_PORT_LIMIT)] ? $::env(CLOCK_PORT_LIMIT) : 30.0}]
set slew_limit  [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 60.0}]
set work        [expr {[info exists ::env(CLOCK_WORK)] ? $::env(CLOCK_WORK) : "$root/build/scripts/clock_report"}]

# Liberty lists of the flow, by corner
set corners {
  SS WC_NLDM_LIB_FILES
  FF BC_NLDM_LIB_FILES
  TT TC_NLDM_LIB_FILES
}
set modes {func shift}

proc problem {text} {
  puts "PROBLEM $text"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

#==============================================================================
# One session a corner and mode
#==============================================================================
# Each corner and mode is timed in an openroad session of its own, started
# by this script, so that no corner's libraries or mode's constraints leak
# into another's figures.
if {![info exists ::env(CLOCK_RUN)]} {
  proc verdict {ok text} {
    puts [string repeat - 72]
    puts "CLOCK_REPORT [expr {$ok ? "PASS" : "FAIL"}]  $text"
    exit [expr {$ok ? 0 : 1}]
  }

  if {![info exists ::env(CLOCK_DB)] || ![file readable $::env(CLOCK_DB)]} {
    verdict 0 "no readable database in CLOCK_DB"
  }
  file mkdir $work

  # four sessions at a time, one thread each
  set queue {}
  foreach {corner list} $corners {
    foreach mode $modes {
      lappend queue [list $corner $mode]
    }
  }
  set running {}
  set outputs {}
  while {[llength $queue] || [llength $running]} {
    while {[llength $queue] && [llength $running] < 4} {
      set run [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set ::env(CLOCK_RUN) $run
      lappend running [list $run [open "|openroad -exit -no_splash -no_init -threads 1 [info script] 2>@1" r]]
      unset ::env(CLOCK_RUN)
    }
    lassign [lindex $running 0] run channel
    set running [lrange $running 1 end]
    set text [read $channel]
    set status [catch {close $channel}]
    set log [open $work/[join $run _].log w]
    puts -nonewline $log $text
    close $log
    dict set outputs $run [list $status $text]
  }

  #----------------------------------------------------------------------------
  # Summary
  #----------------------------------------------------------------------------
  set failures {}
  set worst_offset 0.0
  set worst_slew   0.0
  set worst_tree   ""
  set tree_limit   ""
  puts [format "%-6s %-6s %-9s %6s %29s %7s %10s  %s" corner mode clock sinks \
          "insertion min/mean/max, ps" "skew" "max slew" "at"]
  dict for {run result} $outputs {
    lassign $result status text
    lassign $run corner mode
    set done 0
    foreach line [split $text "\n"] {
      if {[regexp {^CLOCK (\S+) sinks (\d+) min (\S+) mean (\S+) max (\S+) skew (\S+) slew (\S+) at (\S+)$} $line \
             -> clock sinks low average high skew slew slew_pin]} {
        puts [format "%-6s %-6s %-9s %6d %9.1f %9.1f %9.1f %7.1f %10.1f  %s" $corner $mode $clock $sinks \
                $low $average $high $skew $slew $slew_pin]
        if {$corner eq "TT"} {
          set worst_slew [expr {max($worst_slew, $slew)}]
        }
      } elseif {[regexp {^PORTS (\S+) (\S+) registers (\d+) mean (\S+) worst (\S+) at (\S+)$} $line \
                   -> edge clock count average offset pin]} {
        dict set ports $run $edge [format "%s %d registers, mean %.1f ps, worst %+.1f ps at %s" \
                                     $clock $count $average $offset $pin]
        set worst_offset [expr {max($worst_offset, abs($offset))}]
      } elseif {[regexp {^TREE_SLEW (\S+) limit (\S+) over (\d+)$} $line -> slew limit over]} {
        if {$worst_tree eq "" || $slew > $worst_tree} {
          set worst_tree $slew
        }
        set tree_limit $limit
      } elseif {$line eq "TREE_SLEW none"} {
      } elseif {[regexp {^PROBLEM (.*)$} $line -> text]} {
        lappend failures "$corner $mode: $text"
      } elseif {$line eq "DONE"} {
        set done 1
      } elseif {[regexp {^(CLOCK|PORTS|TREE_SLEW) } $line]} {
        lappend failures "$corner $mode: unparsed line: $line"
      }
    }
    if {$status || !$done} {
      lappend failures "$corner $mode: session failed, see $work/[join $run _].log"
    }
  }

  puts ""
  puts "port registers, arrival against the mean of their edge"
  dict for {run edges} [expr {[info exists ports] ? $ports : {}}] {
    dict for {edge text} $edges {
      puts [format "%-6s %-6s %-5s %s" {*}$run $edge $text]
    }
  }
  puts ""
  foreach failure [lrange $failures 0 19] {
    puts "FAILED $failure"
  }
  if {[llength $failures] > 20} {
    puts "FAILED and [expr {[llength $failures] - 20}] more, see the logs"
  }
  puts "database: [file normalize $::env(CLOCK_DB)]"
  puts "logs:     $work"

  set figure [format "port registers within %.1f ps of their mean (limit %.0f), TT clock-pin slew %.1f ps (limit %.0f)" \
                $worst_offset $port_limit $worst_slew $slew_limit]
  if {$worst_tree ne ""} {
    append figure [format ", clock-path slew %.1f ps (SDC limit %s)" $worst_tree $tree_limit]
  }
  verdict [expr {[llength $failures] == 0}] \
    [expr {[llength $failures] ? "[llength $failures] problems, $figure" : $figure}]
}

#==============================================================================
# Session: libraries and database
#==============================================================================
lassign $::env(CLOCK_RUN) corner mode
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7

proc flow_list {name} {
  global root
  set line [exec make --no-print-directory -f $::env(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$root/flow/config.mk WORK_HOME=$root/build/flow print-$name]
  if {![regexp "^$name: (.*)\$" $line -> files] || [llength $files] == 0} {
    error "the flow gives no $name"
  }
  return $files
}

foreach library [concat [flow_list [dict get $corners $corner]] [flow_list ADDITIONAL_LIBS]] {
  read_liberty $library
}
read_db [file normalize $::env(CLOCK_DB)]
set block [ord::get_db_block]

#==============================================================================
# Parasitics
#==============================================================================
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "[file rootname $::env(CLOCK_DB)].spef"}]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file readable $spef]} {
  read_spef $spef
  puts "PARASITICS read from $spef"
} elseif {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  puts "PARASITICS extracted from the routed wires"
} else {
  source $root/flow/parasitics.tcl
  estimate_parasitics -placement
  puts "PARASITICS estimated from placement"
}

#==============================================================================
# Constraints
#==============================================================================
set sdc_dir [expr {[info exists ::env(CLOCK_SDC_DIR)] ? $::env(CLOCK_SDC_DIR) : "$root/constraints"}]
set sdc     [file normalize $sdc_dir/fortore_hmm_$mode.sdc]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no edge through an ICG whose SE is held at 1, so in shift
# mode the case on scan_en is lifted here. Clock paths are the same either
# way, since scan_en reaches only SE pins and scan muxes.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Clock-path slew limits, set_max_transition -clock_path in the SDC (ps)
set tree_limits {}
set sdc_file [open $sdc]
foreach line [split [read $sdc_file] "\n"] {
  if {![regexp {^\s*set_max_transition\s} $line] || ![regexp {\s-clock_path(\s|$)} $line]} continue
  if {![regexp {\s([0-9]+(\.[0-9]*)?)\s} "$line " -> value]} {
    problem "unparsed clock-path limit: $line"
    continue
  }
  if {[regexp {all_clocks} $line]} {
    set names [lmap clock [all_clocks] {get_name $clock}]
  } elseif {[regexp {get_clocks\s+\{?([^\]\}]+)} $line -> names]} {
  } else {
    problem "unparsed clock-path limit: $line"
    continue
  }
  foreach name $names {
    dict set tree_limits $name $value
  }
}
close $sdc_file

#==============================================================================
# Clock trees
#==============================================================================
# From each clock port through buffers, inverters and clock gates to the
# register and macro clock pins. Every pin passed is recorded with its kind.
proc walk {net clock} {
  global tree visited
  if {[dict exists $visited [$net getName]]} return
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    set name   "[$inst getName]/$pin"
    if {[$master isBlock]} {
      lappend tree [list $clock macro $name]
    } elseif {[$inst findITerm GCLK] ne "NULL" && $pin eq "CLK"} {
      lappend tree [list $clock gate $name] [list $clock gate "[$inst getName]/GCLK"]
      walk [[$inst findITerm GCLK] getNet] $clock
    } elseif {$pin eq "CLK"} {
      lappend tree [list $clock register $name]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      problem "$clock reaches the data pin $name"
    } else {
      set outputs [lmap output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {set output} else continue
      }]
      # The tree builder balances leaves with dummy loads, whose outputs
      # are left open.
      if {[llength $outputs] == 0} {
        lappend tree [list $clock load $name]
        continue
      }
      if {[llength $outputs] != 1} {
        problem "$clock reaches $name, which has [llength $outputs] driven outputs"
        continue
      }
      set output [lindex $outputs 0]
      lappend tree [list $clock buffer $name] \
                   [list $clock buffer "[$inst getName]/[[$output getMTerm] getName]"]
      walk [$output getNet] $clock
    }
  }
}

set tree {}
set visited {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      problem "clock [get_name $clock] has no port net"
      continue
    }
    walk [$bterm getNet] [get_name $clock]
  }
}

#==============================================================================
# Arrival and slew at every pin
#==============================================================================
# Arrival is the late rise arrival at the pin, which is the insertion delay
# since both clocks rise at 0. Slew is the worst of rise and fall.
set pins_file [open $work/${corner}_${mode}_pins.tsv w]
puts $pins_file "clock\tkind\tpin\tarrival_ps\tslew_ps"
set arrivals {}
set slews    {}
set kinds    {}
foreach entry $tree {
  lassign $entry clock kind name
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    problem "no timing pin for $name"
    continue
  }
  set plain   [string map {\\ {}} $name]
  set arrival [get_property $pin arrival_max_rise]
  set slew    [get_property $pin slew_max]
  puts $pins_file "$clock\t$kind\t$plain\t$arrival\t$slew"
  if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
    problem "$plain has no arrival of $clock ($arrival)"
    continue
  }
  dict set arrivals $plain $arrival
  dict set slews    $plain $slew
  dict set kinds    $plain [list $clock $kind]
}
close $pins_file

#==============================================================================
# Insertion delay, skew and clock-pin slew, by clock
#==============================================================================
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set sink_arrivals {}
  set worst_slew    0.0
  set worst_pin     ""
  set high_slews    {}
  dict for {pin entry} $kinds {
    lassign $entry owner kind
    if {$owner ne $clock || $kind ni {register macro}} continue
    lappend sink_arrivals [dict get $arrivals $pin]
    if {[dict get $slews $pin] >= $worst_slew} {
      set worst_slew [dict get $slews $pin]
      set worst_pin  $pin
    }
    if {[dict get $slews $pin] > $slew_limit} {
      lappend high_slews [format "%s %.1f" $pin [dict get $slews $pin]]
    }
  }
  if {[llength $sink_arrivals] == 0} {
    problem "$clock reaches no register or macro"
    continue
  }
  set low  [tcl::mathfunc::min {*}$sink_arrivals]
  set high [tcl::mathfunc::max {*}$sink_arrivals]
  puts [format "CLOCK %s sinks %d min %.2f mean %.2f max %.2f skew %.2f slew %.2f at %s" $clock \
          [llength $sink_arrivals] $low [mean $sink_arrivals] $high [expr {$high - $low}] \
          $worst_slew $worst_pin]
  if {$corner eq "TT" && [llength $high_slews]} {
    # Reported only: sign-off judges clock-pin slew at the typical corner.
    puts "NOTE [llength $high_slews] $clock clock pins over $slew_limit ps at TT: [lrange $high_slews 0 3]"
  }
}

#==============================================================================
# Port registers
#==============================================================================
# West: registers capturing hdr_in_*. East: registers launching res_out_*.
set west {}
foreach pin [get_fanout -from [get_ports hdr_in_*] -endpoints_only -flat] {
  if {[get_property $pin lib_pin_name] ne "D"} continue
  lappend west [regsub {/D$} [get_full_name $pin] /CLK]
}
set east {}
foreach pin [get_fanin -to [get_ports res_out_*] -startpoints_only -flat] {
  if {[get_property $pin lib_pin_name] ne "CLK"} continue
  lappend east [get_full_name $pin]
}

set ports_file [open $work/${corner}_${mode}_ports.tsv w]
puts $ports_file "edge\tpin\tarrival_ps\toffset_ps"
foreach edge {west east} {
  set registers [lsort -unique [set $edge]]
  set times {}
  foreach pin $registers {
    if {![dict exists $arrivals $pin]} {
      problem "$edge port register $pin is not on a clock tree"
      continue
    }
    lappend times $pin [dict get $arrivals $pin]
  }
  if {[llength $times] == 0} {
    problem "no $edge port registers found"
    continue
  }
  set average [mean [dict values $times]]
  set worst_pin ""
  set worst 0.0
  set far {}
  dict for {pin time} $times {
    set offset [expr {$time - $average}]
    puts $ports_file [format "%s\t%s\t%.2f\t%+.2f" $edge $pin $time $offset]
    if {abs($offset) >= abs($worst)} {
      set worst $offset
      set worst_pin $pin
    }
    if {abs($offset) > $port_limit} {
      lappend far [format "%s %+.1f" $pin $offset]
    }
  }
  puts [format "PORTS %s %s registers %d mean %.2f worst %.2f at %s" $edge \
          [lindex [dict get $kinds $worst_pin] 0] [dict size $times] $average $worst $worst_pin]
  if {[llength $far]} {
    problem "[llength $far] $edge port registers over $port_limit ps from their mean: [lrange $far 0 3]"
  }
}
close $ports_file

#==============================================================================
# Clock-path slew against the SDC
#==============================================================================
if {[dict size $tree_limits] == 0} {
  puts "TREE_SLEW none"
} else {
  set worst 0.0
  set over {}
  dict for {pin entry} $kinds {
    set clock [lindex $entry 0]
    if {![dict exists $tree_limits $clock]} continue
    set slew [dict get $slews $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew > [dict get $tree_limits $clock]} {
      lappend over [format "%s %.1f" $pin $slew]
    }
  }
  puts [format "TREE_SLEW %.2f limit %s over %d" $worst [join [lsort -unique [dict values $tree_limits]] /] \
          [llength $over]]
  if {[llength $over]} {
    problem "[llength $over] clock-tree pins over the SDC's clock-path limit: [lrange $over 0 3]"
  }
}

puts "DONE"
