###############################################################################
# floorplan.tcl  Die and core size from the synthesized area
###############################################################################

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_pitch [expr {double([$site getHeight]) / $dbu}]
set site_step [expr {double([$site getWidth]) / $dbu}]

#==============================================================================
# Synthesized area
#==============================================================================
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

#==============================================================================
# Outline
#==============================================================================
# The die is OUTLINE_ASPECT wide for each unit of height, with a fixed margin
# to the core on every side, so the core is found from
# (aspect * H - 2 m) * (H - 2 m) = core area.
set utilization [expr {$::env(START_UTILIZATION) / 100.0}]
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set aspect      $::env(OUTLINE_ASPECT)
set margin      $::env(DIE_MARGIN)

set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

set core_height [expr {round(($die_height - 2.0 * $margin) / $row_pitch) * $row_pitch}]
set core_width  [expr {round($core_area / $core_height / $site_step) * $site_step}]
set die_height  [expr {$core_height + 2.0 * $margin}]
set die_width   [expr {$die_height * $aspect}]
set side_margin [expr {($die_width - $core_width) / 2.0}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $side_margin $margin \
                        [expr {$side_margin + $core_width}] [expr {$margin + $core_height}]]

utl::report [format "Floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
utl::report [format "Floorplan: core %.3f x %.3f um (%.1f um2), utilization %.1f%%" \
               $core_width $core_height [expr {$core_width * $core_height}] \
               [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
utl::report [format "Floorplan: die %.3f x %.3f um" $die_width $die_height]
