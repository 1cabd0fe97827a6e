# FIND THE MACROS
# Tap macros sit under u_tap_b<bank>_<polarization>, delay buffers under u_delay_l<lane>/u_half<half>.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array unset tap
array unset delay
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master_name == "fakeregfile_64x64" && [regexp {tap_b([01])_([xy])\W} $name -> bank polarization]} {
    lappend tap($bank,$polarization) $inst
  } elseif {$master_name == "fakeregfile_128x64" && [regexp {delay_l([01])\W.*half([01])\W} $name -> lane half]} {
    lappend delay($lane,$half) $inst
  } else {
    utl::error FLW 930 "Macro $name ($master_name) has no place in the floorplan."
  }
}
foreach bank {0 1} {
  foreach side {0 1} {
    set polarization [lindex {x y} $side]
    if {![info exists tap($bank,$polarization)] || [llength $tap($bank,$polarization)] != 1} {
      utl::error FLW 931 "Expected one tap macro of bank $bank, polarization $polarization."
    }
    if {![info exists delay($bank,$side)] || [llength $delay($bank,$side)] != 1} {
      utl::error FLW 932 "Expected one delay macro of lane $bank, half $side."
    }
  }
}

# GROUP GEOMETRY
# Two 2 x 2 groups on the centre line. In each row a pair stands back to back: the west macro
# in R0 with its pins facing west, the east one in MY with its pins facing east. Bank 0 (lane 0)
# is the north row. Each row starts on the 2.16 um grid where cell rows, M4 tracks and the macro
# pins agree, and the small gap between the rows lies inside the halos.
set halo $::env(MACRO_ROWS_HALO_X)
set grid_y 2.16
set site_x 0.054
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set centre_line [expr {$core_lly + 0.5 * double([$core dy]) / $dbu}]

# Centres of the groups as shares of the core width. The delay buffers leave the west strip to
# the port registers, phase and rotators. The tap macros stand near the east edge, which over
# three placement seeds cut the worst slack by about 15 ps against a central place, because
# both tap units then lie closer to the rotators that feed them.
set group_centre(delay) 0.25
set group_centre(tap) 0.78

set placed {}
foreach kind {delay tap} {
  if {$kind == "tap"} {
    set rows [list [list $tap(1,x) $tap(1,y)] [list $tap(0,x) $tap(0,y)]]
  } else {
    set rows [list [list $delay(1,0) $delay(1,1)] [list $delay(0,0) $delay(0,1)]]
  }
  set master [[lindex $rows 0 0] getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set row_pitch [expr {ceil($height / $grid_y - 1e-6) * $grid_y}]
  set group_height [expr {$row_pitch + $height}]
  set group_width [expr {2 * $width}]
  # The macro pins are 24 nm M4 stubs at the macro's edge. With the edge on an even number of
  # sites an M3 track runs over every pin, and the router left 1,197 spacing violations there;
  # on an odd number of sites no M3 track crosses a pin, and the pins are reached along M4.
  set sites [expr {($core_llx + $group_centre($kind) * $core_width - $width) / $site_x}]
  set llx [expr {(2 * round(($sites - 1) / 2.0) + 1) * $site_x}]
  set lly [expr {round(($centre_line - $group_height / 2) / $grid_y) * $grid_y}]
  set group_box($kind) [list $llx $lly [expr {$llx + $group_width}] [expr {$lly + $group_height}]]

  foreach row_macros $rows row {0 1} {
    set y [expr {$lly + $row * $row_pitch}]
    lassign $row_macros west east
    set west_location [list [format %.3f $llx] [format %.3f $y]]
    set east_location [list [format %.3f [expr {$llx + $width}]] [format %.3f $y]]
    place_macro -macro_name [$west getName] -location $west_location -orientation R0 -exact
    place_macro -macro_name [$east getName] -location $east_location -orientation MY -exact
    lappend placed $west $east
  }
}

foreach inst $placed {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  utl::info FLW 933 [format "Macro %s at (%.3f %.3f) %s." [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

# KEEP-OUTS
# A hard blockage of one halo around each group. The stretches of row between the groups and
# beside them must be 14 um or more, because shorter rows beside a macro get no tap.
foreach kind {delay tap} {
  lassign $group_box($kind) llx lly urx ury
  create_blockage -region [list [expr {$llx - $halo}] [expr {$lly - $halo}] [expr {$urx + $halo}] [expr {$ury + $halo}]]
}
set gaps [list \
  [expr {[lindex $group_box(delay) 0] - $core_llx}] \
  [expr {[lindex $group_box(tap) 0] - [lindex $group_box(delay) 2]}] \
  [expr {$core_urx - [lindex $group_box(tap) 2]}]]
foreach gap $gaps {
  if {$gap - 2 * $halo < 14.0} {
    utl::error FLW 934 [format "Rows of %.2f um beside a macro group; 14 um is the least." [expr {$gap - 2 * $halo}]]
  }
}
