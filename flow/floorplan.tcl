# OUTLINE
# Fixed at RTL freeze from the frozen synthesis of the full design:
#   standard cells   5,661.1 um2 (39,061 cells, before scan)
#   macros           4 x 8.36 x 28.0 + 4 x 8.36 x 33.6 = 2,059.9 um2
#   core area        (5,661.1 + 2,059.9) / 0.63 = 12,256 um2
#   core height      sqrt(12,256 / 1.4) = 93.56 um, rounded to 347 rows of 0.27 um = 93.69 um
#   core width       1.4 x 93.56 = 130.99 um, rounded to 2,426 sites of 0.054 um = 131.004 um
# The margins keep the ratio of the die at 1.4 (1.512 = 1.4 x 1.08), and make the core origin
# a multiple of the row height and the site width.
set core_width 131.004
set core_height 93.69
set margin_x 1.512
set margin_y 1.08
set target_utilization 0.63

set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]
set die_urx [expr {$core_urx + $margin_x}]
set die_ury [expr {$core_ury + $margin_y}]
set ::env(CORE_AREA) "$margin_x $margin_y $core_urx $core_ury"
set ::env(DIE_AREA) "0 0 $die_urx $die_ury"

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
utl::info FLW 901 [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%." \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * $utilization}]]
if {abs($utilization - $target_utilization) > 0.01} {
  utl::warn FLW 902 [format "The netlist fills %.1f%% of the core, not %.0f%%: size the outline again before RTL freeze." \
    [expr {100.0 * $utilization}] [expr {100.0 * $target_utilization}]]
}
