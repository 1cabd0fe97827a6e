set view_dir $::env(VIEW_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $::env(VIEW_DB)

# ABSTRACT AND NETLIST
write_abstract_lef -bloat_occupied_layers $view_dir/feq.lef

# The abstract blocks every occupied layer over the die. Only the signal layers M1 to M7 stay
# blocked: M8 and M9 hold nothing but the supply straps, which are the block's supply pins, and
# the implant layers are no routing layers, so the chip's grid may cross and land on the block.
set lef_file [open $view_dir/feq.lef]
set lines [split [read $lef_file] "\n"]
close $lef_file
set kept {}
set in_obs 0
set skip 0
set dropped 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skip 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {![regexp {^M[1-7]$} $layer]}]
    incr dropped $skip
  }
  if {!$skip} {
    lappend kept $line
  }
}
if {$dropped == 0} {
  utl::error FLW 983 "The abstract has no obstruction outside M1 to M7 to take out, so its form has changed."
}
set lef_file [open $view_dir/feq.lef w]
puts -nonewline $lef_file [join $kept "\n"]
close $lef_file
utl::info FLW 984 "Abstract: obstructions of $dropped layers outside M1 to M7 taken out."
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $view_dir/feq.v

# PIN ORDER
# One line a signal pin: edge, place along the edge (west and east from south to north, north
# and south from west to east), port, layer and centre in um. The supply pins are the M8 and M9
# straps across the die, and are counted at the end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
set supply {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict incr supply "[$bterm getName] [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
        set along $y
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set along $y
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set along $x
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set along $x
      } else {
        utl::error FLW 980 "Pin [$bterm getName] is not on an edge of the die."
      }
      lappend pins [list $edge $along [$bterm getName] $layer $x $y]
    }
  }
}
set pin_file [open $view_dir/feq_pins.txt w]
puts $pin_file "# edge order port layer x_um y_um"
foreach edge {west north east south} {
  set order 0
  foreach item [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $item edge along name layer x y
    puts $pin_file [format "%-5s %3d %-20s %s %.3f %.3f" $edge $order $name $layer \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr order
  }
}
dict for {key count} $supply {
  puts $pin_file "# supply $key: $count straps"
}
close $pin_file
utl::info FLW 981 "Pin order: [llength $pins] pins written."
