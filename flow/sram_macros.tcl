# FIND THE MACROS
# Tap macros sit under u_tap_b<bank>_<polarization>, delay buffers under u_delay_l<lane>/u_half<half>.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_master_name $::env(FLOORPLAN_DELAY_MACRO)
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
  } elseif {$master_name == $delay_master_name && [regexp {delay_l([01])\W.*half([01])\W} $name -> lane half]} {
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
# 1.0's arrangement: two 2 x 2 groups on the centre line, each row a back-to-back pair (west
# macro in R0 with its pins facing west to the rotators, east macro in MY with its pins facing
# east to the tap units), lane 0 and bank 0 the north row. The SRAMs keep R0 and MY only, so that
# their M4 supply bars run east-west across the M5 straps. The groups are placed from the core's
# edges by the rows left beside them, west of the delay group and east of the tap group.
set halo $::env(MACRO_ROWS_HALO_X)
set ::grid_y 2.16
set ::site_x 0.054
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set centre_line [expr {($core_lly + $core_ury) / 2}]
set west_rows $::env(SRAM_WEST_ROWS)
set east_rows $::env(SRAM_EAST_ROWS)
set least_rows 14.0

# The row pitch of a group is the first step of the 2.16 um grid above the macro's height, so the
# rows never abut. The SRAM is exactly ten steps tall, and abutted, its lowest pin (rd_out[0],
# 0.048 um above its edge) faced the M4 obstruction of the macro below: the first route left a
# spacing violation there at both pairs.
proc group_size {macro} {
  set master [$macro getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set row_pitch [expr {(floor($height / $::grid_y + 1e-6) + 1) * $::grid_y}]
  return [list $width $height $row_pitch]
}

# The west pin face stands on an odd number of sites, so that no M3 track runs over a pin
# (on an even number the router left 1,197 spacing violations in 1.0).
proc odd_site {x} {
  set sites [expr {round($x / $::site_x)}]
  if {$sites % 2 == 0} {
    incr sites -1
  }
  return [expr {$sites * $::site_x}]
}

# PIN FACES AGAINST THE M5 STRAPS
# The core's M5 straps stand at 5.4 um pitch from 0.3 um inside its west edge (flow/sram_pdn.tcl).
# A pin face 0.83 um from one left 1,334 violations on M4 in 1.5's first route. Each group takes
# the odd site within 2.7 um of its place by row width whose faces stand farthest from a strap,
# among the places that leave at least 14 um of rows on the side that the group is placed from.
proc strap_distance {x} {
  set offset [expr {fmod($x - $::strap_origin + 1000 * 5.4, 5.4)}]
  return [expr {min($offset, 5.4 - $offset)}]
}

proc clear_of_straps {nominal group_width lowest highest} {
  set best ""
  for {set step -50} {$step <= 50} {incr step} {
    set x [odd_site [expr {$nominal + $step * $::site_x}]]
    if {$x < $lowest - 1e-6 || $x > $highest + 1e-6} {
      continue
    }
    set clearance [expr {min([strap_distance $x], [strap_distance [expr {$x + $group_width}]])}]
    if {$best == "" || $clearance > [lindex $best 1] + 1e-6
        || (abs($clearance - [lindex $best 1]) < 1e-6 && abs($x - $nominal) < abs([lindex $best 0] - $nominal))} {
      set best [list $x $clearance]
    }
  }
  if {$best == ""} {
    utl::error FLW 934 [format "No place for a macro group near x %.3f um leaves 14 um of rows." $nominal]
  }
  utl::info FLW 936 [format "Macro group at x %.3f um, pin faces %.2f um from the nearest M5 strap." {*}$best]
  return [lindex $best 0]
}

set ::strap_origin [expr {$core_llx + 0.3}]
lassign [group_size $delay(0,0)] delay_width delay_height delay_pitch
lassign [group_size $tap(0,x)] tap_width tap_height tap_pitch
set delay_nominal [expr {$core_llx + $west_rows + $halo}]
set delay_llx [clear_of_straps $delay_nominal [expr {2 * $delay_width}] \
  [expr {$core_llx + $least_rows + $halo}] [expr {$delay_nominal + 2.7}]]
set tap_nominal [expr {$core_urx - $east_rows - $halo - 2 * $tap_width}]
set tap_llx [clear_of_straps $tap_nominal [expr {2 * $tap_width}] \
  [expr {$tap_nominal - 2.7}] [expr {$core_urx - $least_rows - $halo - 2 * $tap_width}]]
set group(delay) [list $delay_llx $delay_width $delay_height $delay_pitch \
  [list [list $delay(1,0) $delay(1,1)] [list $delay(0,0) $delay(0,1)]]]
set group(tap) [list $tap_llx $tap_width $tap_height $tap_pitch \
  [list [list $tap(1,x) $tap(1,y)] [list $tap(0,x) $tap(0,y)]]]

# PIN FACES AGAINST THE M6 STRAPS
# The core's M6 straps are pairs (0.288 um wide, 0.096 um apart) at 5.4 um pitch, the first
# centred 0.513 um above the core's south edge. In 1.5 the router failed where a pair crossed the
# densest write pins of a delay macro, and most of the SRAM's face is pins 0.144 um apart.
# The group takes, among the places within SRAM_DELAY_STEPS steps of the 2.16 um grid from the
# centre line, the one whose strap pairs cover the fewest connected signal pins of its four
# macros, and of those the place nearest the centre.
set ::m6_origin [expr {$core_lly + 0.513}]
set ::m6_pair {-0.144 0.528}

proc pins_under_straps {inst y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] == "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set low [expr {$y + double([$box yMin]) / $dbu}]
        set high [expr {$y + double([$box yMax]) / $dbu}]
        set first [expr {int(floor(($low - $::m6_origin - [lindex $::m6_pair 1]) / 5.4))}]
        for {set k $first} {$k <= $first + 1} {incr k} {
          set strap_low [expr {$::m6_origin + $k * 5.4 + [lindex $::m6_pair 0]}]
          set strap_high [expr {$::m6_origin + $k * 5.4 + [lindex $::m6_pair 1]}]
          if {$low < $strap_high && $high > $strap_low} {
            incr count
            break
          }
        }
      }
    }
  }
  return $count
}

set placed {}
foreach kind {delay tap} {
  lassign $group($kind) llx width height row_pitch rows
  set group_height [expr {$row_pitch + $height}]
  set lly [expr {round(($centre_line - $group_height / 2) / $::grid_y) * $::grid_y}]
  if {$kind == "delay"} {
    set best ""
    set reach $::env(SRAM_DELAY_STEPS)
    for {set step -$reach} {$step <= $reach} {incr step} {
      set y [expr {$lly + $step * $::grid_y}]
      set covered 0
      foreach row_macros $rows row {0 1} {
        foreach inst $row_macros {
          incr covered [pins_under_straps $inst [expr {$y + $row * $row_pitch}]]
        }
      }
      set phase [expr {fmod($y - $::m6_origin + 100 * 5.4, 5.4)}]
      utl::info FLW 938 [format "Delay group at y %.2f um (M6 phase %.3f um): %d connected pins under M6 straps." \
        $y $phase $covered]
      if {$best == "" || $covered < [lindex $best 1]
          || ($covered == [lindex $best 1] && abs($y - $lly) < abs([lindex $best 0] - $lly))} {
        set best [list $y $covered]
      }
    }
    set lly [lindex $best 0]
    utl::info FLW 939 [format "Delay group placed at y %.2f um." $lly]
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
  if {[dict get $rows_beside $place] < $least_rows} {
    utl::error FLW 934 [format "Rows of %.2f um %s of a macro group; 14 um is the least." [dict get $rows_beside $place] $place]
  }
}
