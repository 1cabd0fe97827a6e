global block db dbu vt spare_cells spare_flops cluster_width keep_out core clock_net scan_enable cluster_count spare_insts

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# FIRST PLACEMENT
# The clusters go beside register groups, so the cells need places first. This is the same plain
# placement that the chain order is taken from.
set placed_count 0
set movable_count 0
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    incr movable_count
    if {[$inst isPlaced]} {
      incr placed_count
    }
  }
}
if {$placed_count < $movable_count / 2} {
  global_placement -density [place_density_with_lb_addon] -skip_routability
}

# CLUSTER CONTENT
set spare_cells {
  inv INVx1 nand2 NAND2x1 nor2 NOR2x1 ao21 AO21x1 aoi22 AOI22x1 oai22 OAI22x1
  xor2 XOR2x2 xnor2 XNOR2x2 buf BUFx2 hold HB1xp67
}
set spare_flops {flop0 SDFHx1 flop1 SDFHx1}
set vt L

proc master_of {name} {
  set master [$::db findMaster "${name}_ASAP7_75t_$::vt"]
  if {$master == "NULL"} {
    utl::error FLW 960 "No master ${name}_ASAP7_75t_$::vt for the spare cells."
  }
  return $master
}

set cluster_width 0
foreach {kind name} [concat $spare_cells $spare_flops {tie_low TIELOx1 tie_high TIEHIx1}] {
  incr cluster_width [[master_of $name] getWidth]
}

# KEEP-OUT
# Macros and their halo, grown by half a cluster so that no cell of a cluster lands in them.
set halo [expr {round(2.16 * $dbu) + $cluster_width / 2}]
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc kept_out {x y} {
  foreach box $::keep_out {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# CLUSTERS
set core [$block getCoreArea]
set clock_net [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set cluster_count 0
set spare_insts {}

proc add_cluster {name x y} {
  set row_height [[master_of INVx1] getHeight]
  set core $::core
  set x [expr {max([$core xMin], min($x - $::cluster_width / 2, [$core xMax] - $::cluster_width))}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]

  set low [odb::dbInst_create $::block [master_of TIELOx1] "${name}_tie_low"]
  set high [odb::dbInst_create $::block [master_of TIEHIx1] "${name}_tie_high"]
  set low_net [odb::dbNet_create $::block "${name}_low"]
  [$low findITerm L] connect $low_net
  set placed [list $low $high]

  foreach {kind master_name} $::spare_cells {
    set inst [odb::dbInst_create $::block [master_of $master_name] "${name}_$kind"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low_net
      }
    }
    lappend placed $inst
  }

  # Spare flops are scan flops on the ungated core clock with their data input tied; the stitch
  # that follows puts them in the chains by place.
  foreach {kind master_name} $::spare_flops {
    set inst [odb::dbInst_create $::block [master_of $master_name] "${name}_$kind"]
    [$inst findITerm D] connect $low_net
    [$inst findITerm CLK] connect $::clock_net
    [$inst findITerm SE] connect $::scan_enable
    lappend placed $inst
  }

  foreach inst $placed {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    lappend ::spare_insts $inst
  }
  incr ::cluster_count
}

# Grid over the standard-cell area
set pitch [expr {round(15.0 * $dbu)}]
set grid_count 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {![kept_out $x $y]} {
      add_cluster "spare_grid$grid_count" $x $y
      incr grid_count
    }
  }
}

# Dense clusters beside the register groups where fixes land: each tap unit's U6 word, the output
# registers, the status registers and the read-data registers. A group has one cluster for every
# 20 of its flops and at least 3. Its flops are split by place into one part per cluster, and each
# cluster goes to its part's centre.
set flops_per_cluster 20
set least_per_group 3
set groups {}
foreach unit {u_tap_b0_x u_tap_b0_y u_tap_b1_x u_tap_b1_y} {
  lappend groups "${unit}_u6" [list "$unit.tap_u6*" "$unit.mask_u6*" "$unit.index_u6*" "$unit.valid_u6*"]
}
lappend groups output [list "u_bin_out.ifft_*"]
lappend groups status [list "u_regs.status*"]
lappend groups read_data [list "u_regs.read_data*"]

set dense_count 0
foreach {group patterns} $groups {
  set members {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF|ASYNC)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend members [list $x $y]
        break
      }
    }
  }
  set dense_per_group [expr {max($least_per_group, ([llength $members] + $flops_per_cluster - 1) / $flops_per_cluster)}]
  if {[llength $members] < $dense_per_group} {
    utl::error FLW 961 "Register group $group has [llength $members] flops, too few for its spare clusters."
  }
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set members [lsort -integer -index $axis $members]
  set size [expr {double([llength $members]) / $dense_per_group}]
  for {set part 0} {$part < $dense_per_group} {incr part} {
    set slice [lrange $members [expr {round($part * $size)}] [expr {round(($part + 1) * $size) - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $slice {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    add_cluster "spare_${group}_$part" [expr {$sum_x / [llength $slice]}] [expr {$sum_y / [llength $slice]}]
    incr dense_count
  }
}

# REVISION FIELD
# Each tie cell of the revision field gets one of the other polarity beside it, left open, so that
# a metal change can set the bit either way. The pairs go in one row at the centre of the ties.
set revision_ties {}
foreach inst [$block getInsts] {
  if {[string match "u_regs.u_revision.*" [$inst getName]]} {
    lappend revision_ties $inst
  }
}
if {[llength $revision_ties] != 8} {
  utl::error FLW 963 "The revision field has [llength $revision_ties] tie cells, not 8."
}
set revision_ties [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $revision_ties]
set sum_x 0
set sum_y 0
foreach tie $revision_ties {
  lassign [$tie getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set row_height [[master_of INVx1] getHeight]
set x [expr {$sum_x / 8 - 8 * [[master_of TIEHIx1] getWidth]}]
set y [expr {[$core yMin] + (($sum_y / 8 - [$core yMin]) / $row_height) * $row_height}]
set revision_pairs {}
set bit 0
foreach tie $revision_ties {
  set other_master [expr {[string match TIEHI* [[$tie getMaster] getName]] ? "TIELOx1" : "TIEHIx1"}]
  set other [odb::dbInst_create $block [master_of $other_master] "spare_revision${bit}_tie"]
  foreach inst [list $tie $other] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    lappend spare_insts $inst
  }
  lappend revision_pairs [list $tie $other]
  incr bit
}

# LEGAL SITES
# Every cell is legalized once, so that the clusters find legal sites among the placed cells; they
# are then fixed, and the placement that follows starts afresh around them.
detailed_placement
set spare_area 0
foreach inst $spare_insts {
  $inst setPlacementStatus FIRM
  set master [$inst getMaster]
  if {[string match "spare_*" [$inst getName]]} {
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {![regexp {^SDFH} [$master getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match "spare_*_low" [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach tie $revision_ties {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

set revision_gap 0
foreach pair $revision_pairs {
  lassign $pair tie other
  set tie_box [$tie getBBox]
  set other_box [$other getBBox]
  set gap [expr {max([$tie_box xMin] - [$other_box xMax], [$other_box xMin] - [$tie_box xMax], 0) \
    + abs([$tie_box yMin] - [$other_box yMin])}]
  set revision_gap [expr {max($revision_gap, $gap)}]
}
utl::info FLW 964 [format "Revision field: 8 tie pairs, the widest %.3f um apart." [expr {double($revision_gap) / $dbu}]]

utl::info FLW 962 [format "Spares: %d clusters (%d on the grid, %d beside register groups) and 8 revision ties, %.1f um2." \
  $cluster_count $grid_count $dense_count $spare_area]

# CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
