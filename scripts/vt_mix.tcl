###############################################################################
# vt_mix.tcl  Standard cells by threshold-voltage flavour
###############################################################################
#
# openroad -exit -no_splash -no_init scripts/vt_mix.tcl, with
#   VT_MIX_DB     layout database (.odb), or a Verilog netlist
#   VT_MIX_TOP    top module of a netlist (default fortore_hmm)
#   VT_MIX_LIMIT  highest SLVT share in percent (default 35)

proc verdict {ok text} {
  puts [string repeat - 72]
  puts "VT_MIX [expr {$ok ? "PASS" : "FAIL"}]  $text"
  exit [expr {$ok ? 0 : 1}]
}

set limit [expr {[info exists ::env(VT_MIX_LIMIT)] ? $::env(VT_MIX_LIMIT) : 35.0}]
set top   [expr {[info exists ::env(VT_MIX_TOP)] ? $::env(VT_MIX_TOP) : "fortore_hmm"}]

#==============================================================================
# Design
#==============================================================================
if {![info exists ::env(VT_MIX_DB)] || ![file readable $::env(VT_MIX_DB)]} {
  verdict 0 "no readable design in VT_MIX_DB"
}
set design [file normalize $::env(VT_MIX_DB)]

if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour {R L SL SRAM} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeram_256x64.lef
  read_lef $lef_dir/fakeram7_256x32.lef
  read_verilog $design
  link_design $top
}
set block [ord::get_db_block]

#==============================================================================
# Count
#==============================================================================
# Taps, fillers and decaps are left out by their LEF class (CORE WELLTAP,
# CORE SPACER, ENDCAP) and, in case a LEF classes them as plain CORE, by the
# kit's names. Macros are not standard cells.
set counts     {R 0 L 0 SL 0 SRAM 0}
set physical   0
set macros     0
set unparsed   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
    lappend unparsed $name
    continue
  }
  dict incr counts $flavour
}

set total 0
dict for {flavour count} $counts {
  incr total $count
}

#==============================================================================
# Report
#==============================================================================
puts [format "%-8s %8s %8s" flavour cells share]
dict for {flavour count} $counts {
  set share [expr {$total ? 100.0 * $count / $total : 0.0}]
  puts [format "%-8s %8d %7.1f%%" $flavour $count $share]
}
puts [format "%-8s %8d" total $total]
puts "not counted: $physical taps, fillers and decaps, $macros macros"
puts "design:      $design"

if {[llength $unparsed]} {
  verdict 0 "[llength $unparsed] cells of no known flavour: [lrange [lsort -unique $unparsed] 0 4]"
}
if {$total == 0} {
  verdict 0 "no standard cells in $design"
}
set slvt [expr {100.0 * [dict get $counts SL] / $total}]
verdict [expr {$slvt <= $limit}] \
  [format "SLVT %.1f%% of %d cells (limit %.0f%%)" $slvt $total $limit]
