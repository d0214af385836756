###############################################################################
# check_floorplan.tcl  Placed layout against floorplan and scan targets
###############################################################################
#
# openroad -exit -no_init scripts/check_floorplan.tcl, with
#   CHECK_DB          placed database (.odb), or a .def read with the kit's LEFs
#   CHECK_SYNTH       synthesized database (1_synth.odb), or
#   CHECK_SYNTH_AREA  synthesized cell area in um2
#   CHECK_CONFIG      flow settings held to the targets, flow/config.mk or flow/c0/config.mk
#   CHECK_REVISION    a0 (A0 and B0) or c0, the revision whose targets apply

set failures 0
set checks   0

proc result {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts [format "PASS  %-12s %s" $name $detail]
  } else {
    puts [format "FAIL  %-12s %s" $name $detail]
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

#==============================================================================
# Targets
#==============================================================================
# Outline and bank rows by revision (specification, sections 10.1, 10.2 and
# 10.6). They are fixed here so that a changed setting fails rather than
# moving its own target.
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : ""}]
switch -- $revision {
  a0 {
    set targets {START_UTILIZATION 50 OUTLINE_ASPECT 1.6 MACRO_ROWS_HALO_X 2.0
                 MACRO_ROWS_HALO_Y 2.0 BANK_CHANNEL 10.0}
  }
  c0 {
    set targets {DIE_AREA_MAX 23800 OUTLINE_ASPECT 1.6 MACRO_ROWS_HALO_X 2.0
                 MACRO_ROWS_HALO_Y 1.08 BANK_CHANNEL 6.0 BANK_ROW_WEST 38.0}
  }
  default {
    puts "CHECK FAIL: CHECK_REVISION is '$revision', not a0 or c0"
    exit 1
  }
}
set area_goal [dict exists $targets DIE_AREA_MAX]
if {$area_goal} {
  set die_area_max [dict get $targets DIE_AREA_MAX]
} else {
  set utilization_target [expr {[dict get $targets START_UTILIZATION] / 100.0}]
}
set utilization_margin 0.01
set aspect_target      [dict get $targets OUTLINE_ASPECT]
set aspect_margin      0.01
set halo_x             [dict get $targets MACRO_ROWS_HALO_X]
set halo_y             [dict get $targets MACRO_ROWS_HALO_Y]
set channel            [dict get $targets BANK_CHANNEL]
set row_west           [expr {[dict exists $targets BANK_ROW_WEST] ? [dict get $targets BANK_ROW_WEST] : ""}]
set max_chain_length   400

#==============================================================================
# Settings
#==============================================================================
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    return ""
  }
  return [dict get $settings $name]
}

# The die area setting is a ceiling, every other one must equal its target.
set setting_problems {}
dict for {name target} $targets {
  set value [setting $name]
  if {![string is double -strict $value]} {
    lappend setting_problems "$name '$value'"
  } elseif {$name eq "DIE_AREA_MAX" ? $value > $target : abs($value - $target) > 1e-6} {
    lappend setting_problems "$name $value"
  }
}
result settings [expr {[llength $setting_problems] == 0}] \
  [format "%s targets of %s, %d off %s" $revision [file tail $::env(CHECK_CONFIG)] \
     [llength $setting_problems] $setting_problems]

#==============================================================================
# Databases
#==============================================================================
if {[file extension $::env(CHECK_DB)] eq ".def"} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $lef_dir/fakeram_256x64.lef
  read_lef $lef_dir/fakeram7_256x32.lef
  read_def [file normalize $::env(CHECK_DB)]
} else {
  read_db [file normalize $::env(CHECK_DB)]
}
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

if {[info exists ::env(CHECK_SYNTH_AREA)]} {
  set synth_cell_area $::env(CHECK_SYNTH_AREA)
} else {
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $::env(CHECK_SYNTH)
  set synth_block [[$synth_db getChip] getBlock]
  set synth_dbu   [$synth_block getDbUnitsPerMicron]
  set synth_cell_area 0.0
  foreach inst [$synth_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set synth_cell_area [expr {$synth_cell_area + \
      double([$master getWidth]) * [$master getHeight] / $synth_dbu / $synth_dbu}]
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

#==============================================================================
# Utilization
#==============================================================================
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($synth_cell_area + $macro_area) / $core_area}]
if {$area_goal} {
  set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
  result utilization [expr {$die_area <= $die_area_max}] \
    [format "die %.1f um2, goal at most %.0f; (%.0f + %.0f) / %.0f um2 = %.1f%% at the start" \
       $die_area $die_area_max $synth_cell_area $macro_area $core_area [expr {100 * $utilization}]]
} else {
  result utilization [expr {abs($utilization - $utilization_target) <= $utilization_margin}] \
    [format "(%.0f + %.0f) / %.0f um2 = %.1f%%, target %.0f%% +/- %.0f" \
       $synth_cell_area $macro_area $core_area [expr {100 * $utilization}] \
       [expr {100 * $utilization_target}] [expr {100 * $utilization_margin}]]
}

#==============================================================================
# Outline
#==============================================================================
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect     [expr {$die_width / $die_height}]
result outline [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_margin}] \
  [format "die %.2f x %.2f um, %.3f:1 with west and east short, target %.2f:1" \
     $die_width $die_height $aspect $aspect_target]

#==============================================================================
# Macro keep-outs
#==============================================================================
set intrusions {}
set halo_dbu_x [expr {round($halo_x * [$block getDbUnitsPerMicron])}]
set halo_dbu_y [expr {round($halo_y * [$block getDbUnitsPerMicron])}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu_x}]
  set y0 [expr {[$box yMin] - $halo_dbu_y}]
  set x1 [expr {[$box xMax] + $halo_dbu_x}]
  set y1 [expr {[$box yMax] + $halo_dbu_y}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
      lappend intrusions "row [$row getName] at [$macro getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cbox [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cbox xMin] < [$box xMax] + $halo_dbu_x && [$cbox xMax] > [$box xMin] - $halo_dbu_x &&
        [$cbox yMin] < [$box yMax] + $halo_dbu_y && [$cbox yMax] > [$box yMin] - $halo_dbu_y} {
      lappend intrusions "[$inst getName] at [$macro getName]"
    }
  }
}
result keepouts [expr {[llength $macros] == 16 && [llength $intrusions] == 0}] \
  [format "%d macros, halo %.1f x %.1f um, %d intrusions %s" [llength $macros] \
     $halo_x $halo_y [llength $intrusions] [lrange $intrusions 0 4]]

#==============================================================================
# Macro rows and orientations
#==============================================================================
set planned {key_a MY result_a R0 key_b R180 result_b MX}
# flush within one M4 track, on which the bank pins sit
set track [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set wrong {}
set banks {}
foreach macro $macros {
  if {![regexp {(key|result)_([ab])([0-3])[./]u_macro$} [$macro getName] -> kind table way]} {
    lappend wrong "[$macro getName] unplanned"
    continue
  }
  set box    [$macro getBBox]
  set orient [$macro getOrient]
  dict set banks $table $way $kind $macro
  if {$orient ne [dict get $planned ${kind}_$table]} {
    lappend wrong "[$macro getName] $orient"
  }
  if {$table eq "a" && ([$box yMin] < [$core yMin] || [$box yMin] - [$core yMin] > $track)} {
    lappend wrong "[$macro getName] off the south core edge"
  }
  if {$table eq "b" && ([$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] > $track)} {
    lappend wrong "[$macro getName] off the north core edge"
  }
  set address [[$macro findITerm "addr_in\[0\]"] getBBox]
  set address_y [expr {([$address yMin] + [$address yMax]) / 2}]
  set macro_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($address_y - $core_middle) > abs($macro_y - $core_middle)} {
    lappend wrong "[$macro getName] address pins away from the band"
  }
}
dict for {table ways} $banks {
  dict for {way pair} $ways {
    if {![dict exists $pair key] || ![dict exists $pair result]} {
      lappend wrong "way $table$way incomplete"
      continue
    }
    set key_pin    [[[dict get $pair key] findITerm "addr_in\[0\]"] getBBox]
    set result_pin [[[dict get $pair result] findITerm "addr_in\[0\]"] getBBox]
    set gap [microns [expr {[$result_pin xMin] - [$key_pin xMax]}]]
    if {abs($gap - $channel) > 0.5} {
      lappend wrong [format "way %s%s pin edges %.2f um apart" $table $way $gap]
    }
  }
}
# each row spans the four pairs and sits in the middle of the core, or for
# C0 at its planned distance from the west core edge
foreach table {a b} {
  set left  [$core xMax]
  set right [$core xMin]
  foreach macro $macros {
    if {[regexp "_${table}\[0-3\]\[./\]u_macro\$" [$macro getName]]} {
      set left  [expr {min($left, [[$macro getBBox] xMin])}]
      set right [expr {max($right, [[$macro getBBox] xMax])}]
    }
  }
  set span [microns [expr {$right - $left}]]
  if {$row_west eq ""} {
    set offset [microns [expr {($left + $right) / 2 - ([$core xMin] + [$core xMax]) / 2}]]
    if {$span > 145.0 || abs($offset) > 1.0} {
      lappend wrong [format "row %s spans %.1f um, %.1f um off centre" $table $span $offset]
    }
  } else {
    set offset [microns [expr {$left - [$core xMin]}]]
    set planned_span [expr {4 * (16.72 + $channel + 8.36)}]
    if {$span > $planned_span + 0.5 || abs($offset - $row_west) > 1.0} {
      lappend wrong [format "row %s spans %.1f um (planned %.1f) from %.1f um (planned %.1f)" \
                       $table $span $planned_span $offset $row_west]
    }
  }
}
result macros [expr {[llength $wrong] == 0}] \
  [format "%d problems %s" [llength $wrong] [lrange $wrong 0 5]]

#==============================================================================
# Port edges
#==============================================================================
set row_left  [$die xMax]
set row_right [$die xMin]
foreach macro $macros {
  set row_left  [expr {min($row_left, [[$macro getBBox] xMin])}]
  set row_right [expr {max($row_right, [[$macro getBBox] xMax])}]
}
set edges {
  west  {^(clk_core|rst_core_n|hdr_in_.*)$}
  east  {^res_out_.*$}
  north {^(clk_ring|rst_ring_n|ring_(in|out)_.*)$}
  south {^scan_.*$}
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr counted
  set edge ""
  dict for {candidate pattern} $edges {
    if {[regexp $pattern $name]} {
      set edge $candidate
      break
    }
  }
  set box [$bterm getBBox]
  set layer ""
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
    }
  }
  switch -- $edge {
    west  { set ok [expr {[$box xMin] == [$die xMin]}] }
    east  { set ok [expr {[$box xMax] == [$die xMax]}] }
    north { set ok [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $row_right}] }
    south { set ok [expr {[$box yMin] == [$die yMin] && [$box xMax] <= $row_left}] }
    default { set ok 0 }
  }
  if {$ok && $layer ni {M4 M5}} {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced "$name ($edge, $layer)"
  }
}
result ports [expr {$counted == 776 && [llength $misplaced] == 0}] \
  [format "%d ports, %d off their planned edge %s" $counted [llength $misplaced] [lrange $misplaced 0 5]]

#==============================================================================
# Port order
#==============================================================================
# C0 keeps the order of the table written from A0's block on every edge.
if {$revision eq "c0"} {
  set c0_dir [file normalize [file join [file dirname [info script]] .. flow c0]]
  set order_file [string map [list {$(C0_DIR)} $c0_dir] [setting C0_PIN_ORDER]]
  if {![file isfile $order_file]} {
    result pin_order 0 "no order table '$order_file'"
  } else {
    set planned_order {}
    set table [open $order_file]
    while {[gets $table line] >= 0} {
      if {[string match "#*" $line] || [string match "edge\t*" $line]} continue
      lassign [split $line "\t"] edge position name
      dict lappend planned_order $edge $name
    }
    close $table
    set placed_order {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set box [$bterm getBBox]
      if {[$box xMin] == [$die xMin]} {
        dict lappend placed_order west [list [$box yMin] [$bterm getName]]
      } elseif {[$box xMax] == [$die xMax]} {
        dict lappend placed_order east [list [$box yMin] [$bterm getName]]
      } elseif {[$box yMax] == [$die yMax]} {
        dict lappend placed_order north [list [$box xMin] [$bterm getName]]
      } else {
        dict lappend placed_order south [list [$box xMin] [$bterm getName]]
      }
    }
    set order_problems {}
    foreach edge {west east north south} {
      set names {}
      if {[dict exists $placed_order $edge]} {
        foreach entry [lsort -integer -index 0 [dict get $placed_order $edge]] {
          lappend names [lindex $entry 1]
        }
      }
      set planned [expr {[dict exists $planned_order $edge] ? [dict get $planned_order $edge] : {}}]
      if {$names ne $planned} {
        lappend order_problems "$edge differs ([llength $names] placed, [llength $planned] planned)"
      }
    }
    result pin_order [expr {[llength $order_problems] == 0}] \
      [format "order of %s on 4 edges, %d problems %s" [file tail $order_file] \
         [llength $order_problems] $order_problems]
  }
}

#==============================================================================
# Scan chains
#==============================================================================
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc single_input {inst} {
  set inputs [lmap iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {set iterm} else continue
  }]
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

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
    set input [single_input $inst]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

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
    set input [single_input $source]
    if {$input eq ""} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Next stage on a net: SI pins and output ports, found through buffers.
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[single_input $inst] ne "" && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    lappend plain_flops [$inst getName]
  }
}

set chain_problems {}
set lengths {}
for {set chain 0} {$chain < 20} {incr chain} {
  set expected [expr {$chain < 18 ? "clk_core" : "clk_ring"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_problems "chain $chain breaks after $length flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        lappend chain_problems "chain $chain ends on $target"
      }
      set ended 1
      break
    }
    set name [$target getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      lappend chain_problems "chain $chain revisits $name"
      break
    }
    dict set scan_flops $name 1
    set domain [clock_root [[$target findITerm CLK] getNet]]
    if {$domain ne $expected} {
      lappend chain_problems "chain $chain holds $name on $domain"
    }
    incr length
    set last $target
    set net [[$target findITerm QN] getNet]
  }
  if {$ended && $last ne "" && [is_first_stage $last $expected]} {
    lappend chain_problems "chain $chain ends on synchronizer stage [$last getName]"
  }
  if {!$ended && $length == 0} {
    lappend chain_problems "chain $chain not stitched"
  }
  if {$length > $max_chain_length} {
    lappend chain_problems "chain $chain holds $length flops"
  }
  lappend lengths $length
}
set unchained [dict size [dict filter $scan_flops value 0]]
if {$unchained} {
  lappend chain_problems "$unchained scan flops on no chain"
}
foreach name $plain_flops {
  if {![regexp {^(u_core_reset|u_ring_reset)[./]} $name]} {
    lappend chain_problems "$name is not a scan flop"
  }
}
result scan [expr {[llength $chain_problems] == 0}] \
  [format "chain lengths %s, %d plain flops, %d problems %s" [join $lengths /] \
     [llength $plain_flops] [llength $chain_problems] [lrange $chain_problems 0 4]]

#==============================================================================
# Layers
#==============================================================================
set layer_problems {}
if {[setting MAX_ROUTING_LAYER] ne "M7"} {
  lappend layer_problems "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER]"
}
if {[setting MIN_ROUTING_LAYER] ni {M1 M2}} {
  lappend layer_problems "MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER]"
}
if {[setting POWER_STRAP_LAYERS] ne "M8 M9"} {
  lappend layer_problems "POWER_STRAP_LAYERS [setting POWER_STRAP_LAYERS]"
}
set strap_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      # pads of the via stacks are a fraction of a micron; straps run on
      if {max([$sbox getDX], [$sbox getDY]) < 2 * [$block getDbUnitsPerMicron]} continue
      dict set strap_layers [[$sbox getTechLayer] getName] 1
    }
  }
}
foreach layer [dict keys $strap_layers] {
  if {$layer ni {M1 M2 M8 M9}} {
    lappend layer_problems "supply strap on $layer"
  }
}
foreach layer {M8 M9} {
  if {![dict exists $strap_layers $layer]} {
    lappend layer_problems "no supply strap on $layer"
  }
}
result layers [expr {[llength $layer_problems] == 0}] \
  [format "supply on %s, %d problems %s" [lsort [dict keys $strap_layers]] \
     [llength $layer_problems] $layer_problems]

#==============================================================================
# Verdict
#==============================================================================
if {$failures} {
  puts "CHECK FAIL: $failures of $checks checks"
  exit 1
}
puts "CHECK PASS"
