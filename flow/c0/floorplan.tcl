###############################################################################
# floorplan.tcl  C0 die from the area goal
###############################################################################

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_pitch [expr {double([$site getHeight]) / $dbu}]
set site_step [expr {double([$site getWidth]) / $dbu}]

#==============================================================================
# Outline
#==============================================================================
# The die is OUTLINE_ASPECT wide for each unit of height, with a fixed margin
# to the core on every side. The core takes the most whole rows for which the
# die stays within DIE_AREA_MAX, and its width is whole sites.
set aspect   $::env(OUTLINE_ASPECT)
set margin   $::env(DIE_MARGIN)
set area_max $::env(DIE_AREA_MAX)

set rows [expr {int((sqrt($area_max / $aspect) - 2.0 * $margin) / $row_pitch)}]
while {$aspect * pow($rows * $row_pitch + 2.0 * $margin, 2) > $area_max} {
  incr rows -1
}
set core_height [expr {$rows * $row_pitch}]
set die_height  [expr {$core_height + 2.0 * $margin}]
set die_width   [expr {$die_height * $aspect}]
set core_width  [expr {floor(($die_width - 2.0 * $margin) / $site_step + 1e-6) * $site_step}]
set side_margin [expr {($die_width - $core_width) / 2.0}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $side_margin $margin \
                        [expr {$side_margin + $core_width}] [expr {$margin + $core_height}]]

#==============================================================================
# Starting utilization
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

utl::report [format "Floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
utl::report [format "Floorplan: core %.3f x %.3f um (%.1f um2, %d rows), utilization %.1f%%" \
               $core_width $core_height [expr {$core_width * $core_height}] $rows \
               [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
utl::report [format "Floorplan: die %.3f x %.3f um (%.1f um2, goal %s)" \
               $die_width $die_height [expr {$die_width * $die_height}] $area_max]
