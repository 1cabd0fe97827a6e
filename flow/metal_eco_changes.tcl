# REPORT
proc note {id text} {
  puts $::report $text
  flush $::report
  utl::info FLW $id "METAL ECO: $text"
}

proc fail {id text} {
  puts $::report "FAIL: $text"
  close $::report
  utl::error FLW $id "METAL ECO: $text"
}

# LAYOUT STATE
# Every instance's master, place, orientation and status, and every net's wire.
proc instance_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}

proc shape_text {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via == "NULL"} {
      set via [$shape getVia]
    }
    return "[$via getName]@[$shape xMin],[$shape yMin]"
  }
  return "[[$shape getTechLayer] getName]@[$shape xMin],[$shape yMin],[$shape xMax],[$shape yMax]"
}

# Shapes on M8 and M9, and vias with a metal there, of signal and special nets alike.
set top_layers {M8 M9}
proc top_shape {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via == "NULL"} {
      return 0
    }
    return [expr {[[$via getBottomLayer] getName] in $::top_layers || [[$via getTopLayer] getName] in $::top_layers}]
  }
  return [expr {[[$shape getTechLayer] getName] in $::top_layers}]
}

proc wire_state {block} {
  set wires {}
  set top {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      set text {}
      $shapes begin $wire
      while {[$shapes next $shape]} {
        set item [shape_text $shape]
        lappend text $item
        if {[top_shape $shape]} {
          lappend top "[$net getName] $item"
        }
      }
      dict set wires [$net getName] [join $text " "]
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer == "NULL"} {
          # The grid's own vias (via7_8, via8_9) are block vias with no tech via.
          set via [$box getTechVia]
          if {$via == "NULL"} {
            set via [$box getBlockVia]
          }
          if {$via != "NULL" && ([[$via getBottomLayer] getName] in $::top_layers || [[$via getTopLayer] getName] in $::top_layers)} {
            lappend top "[$net getName] special [$via getName]@[$box xMin],[$box yMin]"
          }
        } elseif {[$layer getName] in $::top_layers} {
          lappend top "[$net getName] special [$layer getName]@[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
        }
      }
    }
  }
  return [list $wires [lsort $top]]
}

proc layout_state {block} {
  lassign [wire_state $block] wires top
  return [dict create insts [instance_state $block] wires $wires top $top]
}

# CHANGES
# A changed wire on a net outside touched is only reported, because the router may rework a
# neighbour's wire while it routes the touched nets.
proc compare_layouts {start end touched} {
  set start_insts [dict get $start insts]
  set end_insts [dict get $end insts]
  set added 0
  set removed 0
  set moved 0
  set resized 0
  dict for {name state} $end_insts {
    if {![dict exists $start_insts $name]} {
      incr added
      note 844 "added $name"
      continue
    }
    lassign [dict get $start_insts $name] master location orient status
    if {$master != [lindex $state 0]} {
      incr resized
      note 844 "resized $name $master to [lindex $state 0]"
    }
    if {$location != [lindex $state 1] || $orient != [lindex $state 2] || $status != [lindex $state 3]} {
      incr moved
      note 844 "moved $name"
    }
  }
  dict for {name state} $start_insts {
    if {![dict exists $end_insts $name]} {
      incr removed
      note 844 "removed $name"
    }
  }

  set start_wires [dict get $start wires]
  set end_wires [dict get $end wires]
  set changed {}
  dict for {name text} $end_wires {
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] != $text} {
      lappend changed $name
    }
  }
  dict for {name text} $start_wires {
    if {![dict exists $end_wires $name]} {
      lappend changed $name
    }
  }
  foreach name $changed {
    if {![dict exists $touched $name]} {
      note 845 "wire changed on $name, which the edit did not touch"
    }
  }

  set start_top [dict get $start top]
  set end_top [dict get $end top]
  return [dict create added $added removed $removed resized $resized moved $moved changed $changed \
    top_before [llength $start_top] top_after [llength $end_top] top_same [expr {$start_top == $end_top}]]
}

# Figures are name and value pairs added to the line of counts.
proc check_changes {changes figures} {
  dict with changes {
    set line "cells_added $added cells_removed $removed cells_resized $resized cells_moved $moved nets_rerouted [llength $changed]"
    foreach {name value} $figures {
      append line " $name $value"
    }
    note 846 $line
    note 847 "shapes on M8 and M9: $top_before before, $top_after after, [expr {$top_same ? {unchanged} : {CHANGED}}]"
    if {$added || $removed || $resized || $moved} {
      fail 848 "cells were added, removed, resized or moved"
    }
    if {!$top_same} {
      fail 849 "wires on M8 or M9 changed"
    }
  }
}
