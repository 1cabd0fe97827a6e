source [file join [file dirname [info script]] metal_eco_changes.tcl]

read_db $::env(ECO_FAULT_DB)
set block [ord::get_db_block]
set report [open $::env(ECO_FAULT_REPORT) w]
set start_state [layout_state $block]

# FAULT
# The block is changed after its start state is taken, as a bad edit of the stage would change it.
set fault $::env(ECO_FAULT)
switch -- $fault {
  none {
  }
  moved {
    # Spare cells are FIRM, which refuses a new origin, so the status is lifted for the move and
    # put back after it.
    set inst [$block findInst spare_grid19_flop0]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $site_width}] $y
    $inst setPlacementStatus $status
    puts "fault: [$inst getName] moved from $x $y to [$inst getLocation], one site"
  }
  m8 {
    set layer [[$block getTech] findLayer M8]
    set stripe ""
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {$stripe == "" && [$box getTechLayer] == $layer} {
            set stripe [list $net $swire $box]
          }
        }
      }
    }
    if {$stripe == ""} {
      error "no special wire on M8 to change"
    }
    lassign $stripe net swire box
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set type [$box getWireShapeType]
    odb::dbSBox_destroy $box
    lassign $corners x1 y1 x2 y2
    set box [odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - [$block getDbUnitsPerMicron]}] $y2 $type]
    puts "fault: M8 stripe of [$net getName] at $corners cut back to [$box xMax] at its right end"
  }
  default {
    error "unknown fault $fault"
  }
}

# CHECK
set changes [compare_layouts $start_state [layout_state $block] {}]
check_changes $changes {}
close $report
