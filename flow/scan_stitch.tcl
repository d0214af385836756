###############################################################################
# scan_stitch.tcl  Scan chains by clock domain and location
###############################################################################

set block [ord::get_db_block]

#==============================================================================
# Netlist tracing
#==============================================================================
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walks back through clock gates and single-input cells to the clock port.
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
      continue
    }
    set inputs [lmap iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {set iterm} else continue
    }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Flop whose D comes, through buffers, from a flop of another clock: the
# first stage of a synchronizer.
proc is_first_stage {inst domain} {
  if {[regexp {[./]stage_1([^0-9]|$)} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    set clock_pin [$source findITerm CLK]
    if {$clock_pin ne "NULL" && [$source findITerm GCLK] eq "NULL"} {
      return [expr {[clock_root [$clock_pin getNet]] ne $domain}]
    }
    set inputs [lmap iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {set iterm} else continue
    }]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

#==============================================================================
# Scan flops by domain
#==============================================================================
set chain_plan {
  clk_core {first 0  count 18}
  clk_ring {first 18 count 2}
}
set max_length 400

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_plan $domain]} {
    utl::error FLW 930 "Scan flop [$inst getName] has no known clock ($domain)"
  }
  lassign [centre $inst] x y
  dict lappend flops $domain [list $inst $x $y]
}

#==============================================================================
# Chain order
#==============================================================================
# Each domain is cut into vertical stripes of equal flop count, one a chain.
# A chain climbs the west half of its stripe and comes down the east half, so
# it starts and ends at the south edge near the scan ports.
set chains {}
dict for {domain plan} $chain_plan {
  set members [lsort -integer -index 1 [dict get $flops $domain]]
  set total   [llength $members]
  set count   [dict get $plan count]
  if {$total > $count * $max_length} {
    utl::error FLW 931 "$domain has $total scan flops, over $count chains of $max_length"
  }
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set from [expr {$stripe * $total / $count}]
    set to   [expr {($stripe + 1) * $total / $count - 1}]
    set part [lrange $members $from $to]
    set half [expr {[llength $part] / 2}]
    set west [lsort -integer -index 2 [lrange $part 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 2 -decreasing [lrange $part $half end]]
    set order [lmap entry [concat $west $east] {lindex $entry 0}]

    # The last flop drives the scan output, so it must not be the first
    # stage of a synchronizer: the nearest flop that is not moves to the end.
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [is_first_stage [lindex $order $last] $domain]} {
      incr last -1
    }
    if {$last < 0} {
      utl::error FLW 932 "Chain [expr {[dict get $plan first] + $stripe}] holds only synchronizer stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    dict set chains [expr {[dict get $plan first] + $stripe}] [list $domain $order]
  }
}

#==============================================================================
# Stitching
#==============================================================================
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 933 "No port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "# chain\tposition\tinstance\tclock\tinverts"
puts $record "# Every scan flop has only QN, so each stage inverts the shifted bit."

dict for {chain entry} $chains {
  lassign $entry domain order
  set net [port_net $block "scan_in\[$chain\]"]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
    puts $record "$chain\t$position\t[$inst getName]\t$domain\t1"
    incr position
  }

  # The RTL ties the scan output low: drop the tie and drive the port from
  # the last flop.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set driver [net_driver $old_net]
    if {[llength [$old_net getITerms]] <= 1} {
      if {$driver ne ""} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  utl::report "Scan chain $chain: [llength $order] flops on $domain"
}
close $record
