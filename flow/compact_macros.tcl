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
# The 1.0 arrangement: two 2 x 2 groups on the centre line, each row a back-to-back pair (west
# macro in R0 with its pins facing west, east macro in MY with its pins facing east), bank 0 and
# lane 0 the north row. The groups are placed from the core's edges by the width of the rows left
# beside them, west of the delay group and east of the tap group, so that the strips that hold
# the input ports, the east tap units and the output ports keep their room in a smaller core.
set halo $::env(MACRO_ROWS_HALO_X)
set ::grid_y 2.16
set ::site_x 0.054
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set centre_line [expr {($core_lly + $core_ury) / 2}]
set west_rows $::env(COMPACT_WEST_ROWS)
set east_rows $::env(COMPACT_EAST_ROWS)

proc group_size {macro} {
  set master [$macro getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set row_pitch [expr {ceil($height / $::grid_y - 1e-6) * $::grid_y}]
  return [list $width $height $row_pitch]
}

# The macro pins are 24 nm M4 stubs at the macro's edge: with the edge on an odd number of sites
# no M3 track runs over a pin (on an even number the router left 1,197 spacing violations).
proc odd_site {x} {
  set sites [expr {round($x / $::site_x)}]
  if {$sites % 2 == 0} {
    incr sites -1
  }
  return [expr {$sites * $::site_x}]
}

# The pin faces keep clear of the core's M5 straps (5.4 um pitch, 0.3 um from the core's west
# edge, as the grid script sets them). With the delay group's west face 0.83 um from a strap the
# router left 1,334 violations on M4 at its pins; 1.0's faces stand 1.7 to 3.0 um from one. Each
# group takes the odd site within 2.7 um of its place by row width whose faces are farthest from
# a strap.
proc strap_distance {x} {
  set offset [expr {fmod($x - $::strap_origin, 5.4)}]
  return [expr {min($offset, 5.4 - $offset)}]
}

proc clear_of_straps {nominal group_width} {
  set best ""
  for {set step -50} {$step <= 50} {incr step} {
    set x [odd_site [expr {$nominal + $step * $::site_x}]]
    set clearance [expr {min([strap_distance $x], [strap_distance [expr {$x + $group_width}]])}]
    if {$best == "" || $clearance > [lindex $best 1] + 1e-6
        || (abs($clearance - [lindex $best 1]) < 1e-6 && abs($x - $nominal) < abs([lindex $best 0] - $nominal))} {
      set best [list $x $clearance]
    }
  }
  utl::info FLW 936 [format "Macro group at x %.3f um, pin faces %.2f um from the nearest M5 strap." {*}$best]
  return [lindex $best 0]
}

set ::strap_origin [expr {$core_llx + 0.3}]
lassign [group_size $delay(0,0)] delay_width delay_height delay_pitch
lassign [group_size $tap(0,x)] tap_width tap_height tap_pitch
set delay_llx [clear_of_straps [expr {$core_llx + $west_rows + $halo}] [expr {2 * $delay_width}]]
set tap_llx [clear_of_straps [expr {$core_urx - $east_rows - $halo - 2 * $tap_width}] [expr {2 * $tap_width}]]
set group(delay) [list $delay_llx $delay_width $delay_height $delay_pitch \
  [list [list $delay(1,0) $delay(1,1)] [list $delay(0,0) $delay(0,1)]]]
set group(tap) [list $tap_llx $tap_width $tap_height $tap_pitch \
  [list [list $tap(1,x) $tap(1,y)] [list $tap(0,x) $tap(0,y)]]]

# The delay group's east face failed to route where a core M6 strap (5.4 um pitch, 0.513 um above
# the core's south edge) crossed its densest write-data pins, three places in the compact core
# that 1.0's layout does not have. The group therefore keeps 1.0's phase against those straps
# (0.567 um), on the 2.16 um grid nearest the centre line, so that its pins meet the grid exactly
# as 1.0's routed pins did. The tap group routed clean at its centred place.
set strap_phase(delay) 0.567
set m6_origin [expr {$core_lly + 0.513}]

set placed {}
foreach kind {delay tap} {
  lassign $group($kind) llx width height row_pitch rows
  set group_height [expr {$row_pitch + $height}]
  set lly [expr {round(($centre_line - $group_height / 2) / $::grid_y) * $::grid_y}]
  if {[info exists strap_phase($kind)]} {
    set best ""
    for {set step -3} {$step <= 3} {incr step} {
      set y [expr {$lly + $step * $::grid_y}]
      set phase [expr {fmod($y - $m6_origin + 100 * 5.4, 5.4)}]
      if {abs($phase - $strap_phase($kind)) < 0.01 && ($best == "" || abs($y - $lly) < abs($best - $lly))} {
        set best $y
      }
    }
    if {$best == ""} {
      utl::error FLW 937 "No place on the 2.16 um grid near the centre line keeps the $kind group's strap phase."
    }
    set lly $best
  }
  set group_box($kind) [list $llx $lly [expr {$llx + 2 * $width}] [expr {$lly + $group_height}]]
  foreach row_macros $rows row {0 1} {
    set y [expr {$lly + $row * $row_pitch}]
    lassign $row_macros west east
    place_macro -macro_name [$west getName] -location [list [format %.3f $llx] [format %.3f $y]] -orientation R0 -exact
    place_macro -macro_name [$east getName] -location [list [format %.3f [expr {$llx + $width}]] [format %.3f $y]] \
      -orientation MY -exact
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
# A hard blockage of one halo around each group. Every stretch of row beside a group must be
# 14 um or more, because shorter rows beside a macro get no tap.
foreach kind {delay tap} {
  lassign $group_box($kind) llx lly urx ury
  create_blockage -region [list [expr {$llx - $halo}] [expr {$lly - $halo}] [expr {$urx + $halo}] [expr {$ury + $halo}]]
}
set rows_beside [dict create \
  west [expr {[lindex $group_box(delay) 0] - $core_llx - $halo}] \
  middle [expr {[lindex $group_box(tap) 0] - [lindex $group_box(delay) 2] - 2 * $halo}] \
  east [expr {$core_urx - [lindex $group_box(tap) 2] - $halo}] \
  delay_south [expr {[lindex $group_box(delay) 1] - $core_lly - $halo}] \
  delay_north [expr {$core_ury - [lindex $group_box(delay) 3] - $halo}] \
  tap_south [expr {[lindex $group_box(tap) 1] - $core_lly - $halo}] \
  tap_north [expr {$core_ury - [lindex $group_box(tap) 3] - $halo}]]
dict for {place width} $rows_beside {
  utl::info FLW 935 [format "Rows %s of the macro groups: %.2f um." $place $width]
}
foreach place {west middle east} {
  if {[dict get $rows_beside $place] < 14.0} {
    utl::error FLW 934 [format "Rows of %.2f um %s of a macro group; 14 um is the least." [dict get $rows_beside $place] $place]
  }
}
