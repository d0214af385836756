###############################################################################
# check_views.tcl  Abstract and timing model read back against the block
###############################################################################

set folder  $::env(VIEWS_DIR)
set corner  $::env(VIEWS_CORNER)
set model   [expr {[info exists ::env(VIEWS_MODEL)] ? $::env(VIEWS_MODEL) : "$folder/fortore_hmm_$corner.lib"}]
set work    [expr {[info exists ::env(VIEWS_WORK)] ? $::env(VIEWS_WORK) : "$folder/check_$corner"}]
set threads [expr {[info exists ::env(VIEWS_THREADS)] ? $::env(VIEWS_THREADS) : 4}]

# write_timing_model gives every arc one value from the late analysis, takes
# an ideal edge at each data input and leaves out the wire between a port and
# its buffer. Against the block's own timing its arcs are therefore a little
# optimistic for setup and the latest output, and more so for hold and the
# earliest output. The limits below are the accuracy that the integration
# notes state for the models, in ps of optimism, and any pessimism beyond
# the last limit marks a model that does not belong to this block.
set limits {
  setup     35.0
  latest    35.0
  hold      70.0
  earliest  70.0
  pessimism 20.0
}

#==============================================================================
# Port figures
#==============================================================================
# As in the model's arcs, an input's setup is its data delay from the port to
# the capturing pin, less that clock's latency, plus the library setup time.
# Its hold is the latency less the early data delay, plus the library hold
# time. An output gives its latest and earliest arrival after the clock edge
# at the clock port. Each figure is the worst over all paths of the port.
proc port_figures {} {
  set figures {}
  foreach port [get_ports *] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    set name      [get_full_name $port]
    set direction [get_property $port direction]
    set option    [expr {$direction eq "input" ? "-from" : "-to"}]
    set clock     "-"
    set values    {}
    foreach side {max min} {
      set worst ""
      foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1] {
        if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} continue
        set clock [get_name [$end target_clk]]
        if {$direction eq "input"} {
          set start   [sta::time_ui_sta [get_property [lindex [get_property $end points] 0] arrival]]
          set data    [expr {[$end data_arrival_time] - $start}]
          set latency [$end target_clk_delay]
          set value   [expr {1e12 * ($side eq "max" ? $data - $latency : $latency - $data) + 1e12 * [$end margin]}]
          set worse   [expr {$worst eq "" || $value > $worst}]
        } else {
          set value   [expr {1e12 * [$end data_arrival_time]}]
          set worse   [expr {$worst eq "" || ($side eq "max" ? $value > $worst : $value < $worst)}]
        }
        if {$worse} {
          set worst $value
        }
      }
      lappend values [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
    }
    dict set figures $name [list $direction $clock {*}$values]
  }
  return $figures
}

# Port group: the name without its bit index.
proc group_of {name} {
  regsub {\[[0-9]+\]$} $name {} group
  return $group
}

#==============================================================================
# Block sessions (sta), as a user times the hand-off netlist
#==============================================================================
# The hand-off constraints of each mode are read for their worst slack. The
# port figures come from the constraints that the model was written from.
if {[info exists ::env(VIEWS_SIDE)]} {
  set side $::env(VIEWS_SIDE)
  suppress_msg 1212
  foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
  }
  read_verilog $folder/fortore_hmm.v
  link_design fortore_hmm
  read_spef $folder/fortore_hmm_$corner.spef

  if {$side eq "figures"} {
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $work/block.sdc
    set file [open $work/block.tsv w]
    dict for {name figure} [port_figures] {
      puts $file [join [list $name {*}$figure] \t]
    }
    close $file
  } else {
    read_sdc $folder/fortore_hmm_$side.sdc
    puts [format "SLACK %s setup %.1f hold %.1f" $side \
            [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
  }
  puts "BLOCK DONE"
  exit
}

#==============================================================================
# Top session (openroad)
#==============================================================================
set problems {}
proc problem {text} {
  global problems
  lappend problems $text
}

proc verdict {text} {
  global problems corner model work
  puts [string repeat - 78]
  foreach line [lrange $problems 0 29] {
    puts "PROBLEM $line"
  }
  if {[llength $problems] > 30} {
    puts "PROBLEM and [expr {[llength $problems] - 30}] more"
  }
  puts "model: $model"
  puts "logs:  $work"
  set ok [expr {[llength $problems] == 0}]
  puts "VIEWS_CHECK [expr {$ok ? "PASS" : "FAIL"}]  $corner: $text"
  exit [expr {$ok ? 0 : 1}]
}

file mkdir $work
foreach view [list $model $folder/fortore_hmm.lef $folder/fortore_hmm.v $folder/fortore_hmm_$corner.spef \
                $folder/fortore_hmm_func.sdc $folder/fortore_hmm_shift.sdc] {
  if {![file readable $view]} {
    problem "missing view $view"
  }
}
if {[llength $problems]} {
  verdict "views missing"
}

# block sessions first
file delete $work/block.tsv
set slacks {}
foreach side {func shift figures} {
  set ::env(VIEWS_SIDE) $side
  set log $work/block_$side.log
  if {[catch {exec sta -no_splash -exit -threads $threads [info script] >& $log}] ||
      [catch {exec grep -q "^BLOCK DONE" $log}]} {
    problem "the block session $side failed, see $log"
    verdict "no block figures"
  }
  if {$side ne "figures"} {
    set line [exec grep "^SLACK" $log]
    puts $line
    lappend slacks [join [lrange $line 1 end]]
  }
}
unset ::env(VIEWS_SIDE)

set block {}
set file [open $work/block.tsv]
foreach line [split [string trim [read $file]] \n] {
  set fields [split $line \t]
  dict set block [lindex $fields 0] [lrange $fields 1 end]
}
close $file

#------------------------------------------------------------------------------
# Tiny top that instantiates the block
#------------------------------------------------------------------------------
set file [open $folder/fortore_hmm.v]
set netlist [read $file]
close $file
set header [string range $netlist 0 [string first "\n wire" $netlist]]

set ports        {}
set declarations {}
set connections  {}
set netlist_bits {}
foreach {- direction range high low name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $header] {
  lappend ports        $name
  lappend declarations "  $direction $range$name;"
  lappend connections  "    .$name\($name\)"
  if {$range eq ""} {
    lappend netlist_bits $name
  } else {
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend netlist_bits "$name\[$bit\]"
    }
  }
}

set file [open $work/views_top.v w]
puts $file "module views_top ([join $ports {, }]);"
puts $file [join $declarations \n]
puts $file "  fortore_hmm u_block (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file

#------------------------------------------------------------------------------
# Views read back
#------------------------------------------------------------------------------
suppress_message STA 1212
foreach lef $::env(VIEWS_LEF) {
  read_lef $lef
}
read_lef $folder/fortore_hmm.lef
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_liberty $model
read_verilog $work/views_top.v
link_design views_top

#==============================================================================
# Abstract
#==============================================================================
set master [[ord::get_db] findMaster fortore_hmm]
if {$master eq "NULL" || ![$master isBlock]} {
  verdict "the LEF holds no block named fortore_hmm"
}
set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]

set lef_bits {}
set supplies {}
set sides {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend supplies $name [[$box getTechLayer] getName]
      }
    }
    continue
  }
  lappend lef_bits $name
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == 0} {
        set side west
      } elseif {[$box xMax] == $width} {
        set side east
      } elseif {[$box yMin] == 0} {
        set side south
      } elseif {[$box yMax] == $height} {
        set side north
      } else {
        problem "pin $name lies inside the outline"
        continue
      }
      dict set sides [group_of $name] "$side $layer" 1
    }
  }
}

set obstructions {}
foreach box [$master getObstructions] {
  dict set obstructions [[$box getTechLayer] getName] 1
}

# Liberty ports, bit by bit
set liberty_bits {}
set cell [sta::find_liberty_cell fortore_hmm]
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend liberty_bits [[$members next] name]
    }
    $members finish
  } elseif {![dict exists $supplies [$port name]]} {
    lappend liberty_bits [$port name]
  }
}
$iterator finish

set library [[$cell liberty_library] name]
if {$library ne "fortore_hmm_$corner"} {
  problem "the Liberty library is $library, not fortore_hmm_$corner"
}

foreach {this that} {lef_bits netlist_bits liberty_bits netlist_bits} {
  set missing [lmap bit [set $that] {if {$bit in [set $this]} continue; set bit}]
  set extra   [lmap bit [set $this] {if {$bit in [set $that]} continue; set bit}]
  if {[llength $missing]} {
    problem "[string map {_bits {}} $this] lacks [llength $missing] netlist ports, first [lindex $missing 0]"
  }
  if {[llength $extra]} {
    problem "[string map {_bits {}} $this] has [llength $extra] ports that the netlist lacks, first [lindex $extra 0]"
  }
}
if {![dict exists $supplies VDD] || ![dict exists $supplies VSS]} {
  problem "the LEF has no VDD and VSS pins"
}

puts [format "abstract %.2f x %.2f um, %d signal pins, LEF and Liberty against %d netlist ports" \
        [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength $lef_bits] [llength $netlist_bits]]
dict for {name layers} $supplies {
  puts [format "supply %-4s %d shapes on %s" $name [llength $layers] [join [lsort -unique $layers] ,]]
}
puts "obstructions on [join [dict keys $obstructions] ,]"
puts ""
puts [format "%-22s %6s  %s" "port group" "bits" "side and layer"]
set counts {}
foreach bit $lef_bits {
  dict incr counts [group_of $bit]
}
foreach group [lsort [dict keys $sides]] {
  puts [format "%-22s %6d  %s" $group [dict get $counts $group] [join [dict keys [dict get $sides $group]] ", "]]
}

#==============================================================================
# Timing model
#==============================================================================
# The top gives every port the boundary that the block had: the same clocks,
# input drivers and output loads, with zero outside delay.
set file [open $work/block.sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
foreach line [split $text \n] {
  if {[regexp {^(create_clock|set_propagated_clock|set_driving_cell|set_load)\s} $line]} {
    eval $line
  }
}
dict for {name figure} $block {
  lassign $figure direction clock
  if {$clock eq "-"} continue
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $name]
  } else {
    set_output_delay 0 -clock $clock [get_ports $name]
  }
}
set top [port_figures]

set file [open $work/model.tsv w]
dict for {name figure} $top {
  puts $file [join [list $name {*}$figure] \t]
}
close $file

#------------------------------------------------------------------------------
# Comparison
#------------------------------------------------------------------------------
set compared 0
set untimed  {}
set summary  {}
set worst    {}
foreach kind {setup latest hold earliest} {
  dict set worst $kind {most -1e9 at - least 1e9}
}
dict for {name figure} $block {
  lassign $figure direction clock late early
  if {$clock eq "-" || $late eq "-" || $early eq "-"} {
    lappend untimed $name
    continue
  }
  if {![dict exists $top $name]} {
    problem "$name has no port in the top"
    continue
  }
  lassign [dict get $top $name] - model_clock model_late model_early
  if {$model_clock ne $clock || $model_late eq "-" || $model_early eq "-"} {
    problem "$name: the block times it against $clock, the model against $model_clock"
    continue
  }
  incr compared

  # optimism of the model, ps
  if {$direction eq "input"} {
    set kinds [list setup [expr {$late - $model_late}] hold [expr {$early - $model_early}]]
  } else {
    set kinds [list latest [expr {$late - $model_late}] earliest [expr {$model_early - $early}]]
  }
  foreach {kind optimism} $kinds {
    set record [dict get $worst $kind]
    if {$optimism > [dict get $record most]} {
      dict set record most $optimism
      dict set record at $name
    }
    dict set record least [expr {min($optimism, [dict get $record least])}]
    dict set worst $kind $record
    if {$optimism > [dict get $limits $kind]} {
      problem [format "%s %s: model %.1f ps optimistic (limit %.1f)" $name $kind $optimism [dict get $limits $kind]]
    } elseif {-$optimism > [dict get $limits pessimism]} {
      problem [format "%s %s: model %.1f ps pessimistic (limit %.1f)" $name $kind [expr {-$optimism}] [dict get $limits pessimism]]
    }
  }

  # worst of each port group
  set group [group_of $name]
  set pick [expr {$direction eq "input" ? "max" : "min"}]
  if {[dict exists $summary $group]} {
    lassign [dict get $summary $group] - - group_late group_model_late group_early group_model_early
    set late        [expr {max($late, $group_late)}]
    set model_late  [expr {max($model_late, $group_model_late)}]
    set early       [tcl::mathfunc::$pick $early $group_early]
    set model_early [tcl::mathfunc::$pick $model_early $group_model_early]
  }
  dict set summary $group [list $direction $clock $late $model_late $early $model_early]
}

puts ""
puts "worst of each port group, ps: inputs setup and hold, outputs latest and earliest arrival"
puts [format "%-22s %-9s %12s %12s %12s %12s" "port group" clock "block late" "model late" "block early" "model early"]
foreach group [lsort [dict keys $summary]] {
  lassign [dict get $summary $group] direction clock late model_late early model_early
  puts [format "%-22s %-9s %12.1f %12.1f %12.1f %12.1f" $group $clock $late $model_late $early $model_early]
}
puts ""
puts "optimism of the model against the block, ps (negative: pessimistic)"
set figures {}
foreach kind {setup latest hold earliest} {
  set record [dict get $worst $kind]
  puts [format "%-9s %7.1f to %6.1f   most at %s" $kind [dict get $record least] [dict get $record most] [dict get $record at]]
  lappend figures [format "%s %.1f" $kind [dict get $record most]]
}
puts ""
puts "not timed in the block: [join $untimed {, }]"

verdict [format "worst slack %s; %d ports compared, model optimistic by at most: %s ps" \
           [join $slacks {, }] $compared [join $figures {, }]]
