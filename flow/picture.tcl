read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set width 1400
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

# OVERVIEW
# Macros filled, the placement density of the cells as a heat map, and the pins on the die edge with
# the port groups named on their sides; no grid and no wiring. Colours and labels need the full GUI,
# so this branch opens it offscreen (QT_QPA_PLATFORM=offscreen) for the one picture and closes it.
# The heat map's legend and the labels have fixed sizes in pixels, so the margins around the die are
# set in pixels and the die gets the rest of the width.
set overview_groups {
  {fft_*   "fft_* in"   white}
  {ifft_*  "ifft_* out" white}
  {err_*   "err_*"      white}
  {slope_* "slope_*"    white}
  {reg_*   "reg_*"      white}
  {scan_*  "scan_*"     gray}
}

# Side and centre (um) of the pins whose names match the pattern, or nothing.
proc overview_pin_group {pattern} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set box {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach b [$bpin getBoxes] {
        if {$box == {}} {
          set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
        } else {
          lassign $box bx0 by0 bx1 by1
          set box [list [expr {min($bx0, [$b xMin])}] [expr {min($by0, [$b yMin])}] \
                        [expr {max($bx1, [$b xMax])}] [expr {max($by1, [$b yMax])}]]
        }
      }
    }
  }
  if {$box == {}} {
    return {}
  }
  lassign $box bx0 by0 bx1 by1
  if {$bx0 <= [$die xMin]} {
    set side W
  } elseif {$bx1 >= [$die xMax]} {
    set side E
  } elseif {$by1 >= [$die yMax]} {
    set side N
  } else {
    set side S
  }
  return [list $side [expr {($bx0 + $bx1) / 2.0 / $dbu}] [expr {($by0 + $by1) / 2.0 / $dbu}]]
}

proc overview_picture {width path} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set x0 [expr {[$die xMin] / $dbu}]
  set y0 [expr {[$die yMin] / $dbu}]
  set x1 [expr {[$die xMax] / $dbu}]
  set y1 [expr {[$die yMax] / $dbu}]

  # Margins in pixels: west label; east label and legend; north labels; south labels. The pin
  # markers stand about 3 um out of the die, and the labels keep 4 um and 4 px from its edge.
  set scale [expr {($width - 95.0 - 140.0) / ($x1 - $x0)}]
  set gap [expr {4.0 + 4.0 / $scale}]
  set area [list [expr {$x0 - 95.0 / $scale}] [expr {$y0 - $gap - 24.0 / $scale}] \
                 [expr {$x1 + 140.0 / $scale}] [expr {$y1 + $gap + 22.0 / $scale}]]

  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible false

  # Placement density (fill cells left out) in 3 um bins, opaque, with its legend.
  gui::set_heatmap Placement GridX 3
  gui::set_heatmap Placement GridY 3
  gui::set_heatmap Placement Alpha 255
  gui::set_heatmap Placement ShowLegend 1
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  # The legend (about 100 x 160 px in the top right corner) has no title of its own; the title
  # goes in the south-east corner, clear of the east labels.
  gui::add_label [expr {[lindex $area 2] - 6.0 / $scale}] [expr {$y0 - $gap}] \
    "heat map: placement density" "top right" gray 11

  # The macros filled (highlight group 2, cyan), named by their block of the design.
  set groups {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    gui::highlight_inst [$inst getName] 2
    set group [lindex [split [$inst getName] ._] 1]
    set b [$inst getBBox]
    if {![dict exists $groups $group]} {
      dict set groups $group [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      lassign [dict get $groups $group] bx0 by0 bx1 by1
      dict set groups $group [list [expr {min($bx0, [$b xMin])}] [expr {min($by0, [$b yMin])}] \
                                   [expr {max($bx1, [$b xMax])}] [expr {max($by1, [$b yMax])}]]
    }
  }
  dict for {group box} $groups {
    lassign $box bx0 by0 bx1 by1
    gui::add_label [expr {($bx0 + $bx1) / 2.0 / $dbu}] [expr {($by0 + $by1) / 2.0 / $dbu}] \
      $group center black 12
  }

  # The port groups, each named beside its pins (the pin markers stay on: signal nets and pin
  # layers are shown, their wiring is not).
  foreach group $::overview_groups {
    lassign $group pattern text colour
    set pins [overview_pin_group $pattern]
    if {$pins == {}} {
      continue
    }
    lassign $pins side x y
    switch $side {
      W { gui::add_label [expr {$x0 - $gap}] $y $text "right center" $colour 13 }
      E { gui::add_label [expr {$x1 + $gap}] $y $text "left center" $colour 13 }
      N { gui::add_label $x [expr {$y1 + $gap}] $text "bottom center" $colour 13 }
      S { gui::add_label $x [expr {$y0 - $gap}] $text "top center" $colour 13 }
    }
  }

  # Spare clusters marked at their first cell, where the picture asks for them.
  if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)} {
    set marked 0
    foreach inst [$block getInsts] {
      if {![string match spare_*_tie_low [$inst getName]]} {
        continue
      }
      set b [$inst getBBox]
      gui::add_label [expr {[$b xMin] / $dbu}] [expr {[$b yMin] / $dbu}] "+" center red 16
      incr marked
    }
    gui::add_label [expr {$x1 + $gap}] [expr {$y0 + 6.0}] "+ spares ($marked)" "left center" red 11
  }

  save_image -width $width -area $area $path
}

if {[info exists ::env(PICTURE_STYLE)] && $::env(PICTURE_STYLE) == "overview"} {
  gui::show [list overview_picture $width $::env(PICTURE)] false
  exit 0
}

# Cells, macros and pins, without the grid
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Blockages true} \
  $::env(PICTURE)
