# OUTLINE
# The frozen synthesis of the derivative (5,779.4 um2 of cells with the write queues, 2,380.9 um2
# of macros) sized at the specification's 63%, 1.4:1 with the long side east-west. Height and
# width round to whole rows and sites; the margins are 1.0's.
set frozen_area 8160.3
set target_utilization $::env(FLOORPLAN_UTILIZATION)
set aspect 1.4
set row_height 0.27
set site_width 0.054
set margin_x 1.512
set margin_y 1.08

set core_area [expr {$frozen_area / $target_utilization}]
set height [expr {sqrt($core_area / $aspect)}]
set rows [expr {round($height / $row_height)}]
set sites [expr {round($aspect * $height / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]
set die_urx [expr {$core_urx + $margin_x}]
set die_ury [expr {$core_ury + $margin_y}]
set ::env(CORE_AREA) "$margin_x $margin_y $core_urx $core_ury"
set ::env(DIE_AREA) "0 0 $die_urx $die_ury"
utl::info FLW 907 [format "SRAM outline at %.1f%%: core %d sites x %d rows (%.3f x %.3f um), die %.3f x %.3f um, %.1f um2." \
  [expr {100.0 * $target_utilization}] $sites $rows $core_width $core_height $die_urx $die_ury [expr {$die_urx * $die_ury}]]

# NETLIST AGAINST THE OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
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
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
utl::info FLW 908 [format "Floorplan: cells %.1f um2, macros %.1f um2, utilization %.1f%%." \
  $cell_area $macro_area [expr {100.0 * $utilization}]]
if {abs($utilization - $target_utilization) > 0.01} {
  utl::warn FLW 909 [format "The netlist fills %.1f%% of the core, not %.0f%%: the outline was sized for another synthesis." \
    [expr {100.0 * $utilization}] [expr {100.0 * $target_utilization}]]
}
