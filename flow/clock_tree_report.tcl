# INPUTS
# TREE_REPORT_DB may be "loaded", for a design that the calling session holds with its
# parasitics estimated; otherwise the routed DEF is read with sign-off's SPEF.
foreach name {TREE_REPORT_DB TREE_REPORT_CORNER TREE_REPORT_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "clock_tree_report: $name is not set."
  }
}
set design $::env(TREE_REPORT_DB)
set clock_name core_clk
if {[info exists ::env(TREE_REPORT_CLOCK)] && $::env(TREE_REPORT_CLOCK) ne ""} {
  set clock_name $::env(TREE_REPORT_CLOCK)
}

if {$design ne "loaded"} {
  foreach name {TREE_REPORT_SPEF TREE_REPORT_SDC TREE_REPORT_LIBS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      error "clock_tree_report: $name is not set."
    }
  }
  set spef $::env(TREE_REPORT_SPEF)
  set sdc $::env(TREE_REPORT_SDC)
  foreach file [concat $::env(TREE_REPORT_LIBS) [list $design $spef $sdc]] {
    if {![file readable $file] || [file size $file] == 0} {
      error "clock_tree_report: $file is missing or empty."
    }
  }

  # LIBRARIES AND DESIGN
  suppress_message STA 1212
  foreach lib $::env(TREE_REPORT_LIBS) {
    read_liberty $lib
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $design

  # PARASITICS AND CONSTRAINTS
  read_spef $spef
  set ::env(SIGNOFF_ROLE) $::env(TREE_REPORT_CORNER)
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
} else {
  set spef "estimated from placement"
  set sdc "as loaded"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# WALK THE TREE
# Buffers, inverters and clock gates pass the clock on; every other cell on a clock net is a sink.
proc tree_cell {master} {
  regexp {^(BUF|INV|HB|CKINV|ICG)} [$master getName]
}

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [inst_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

proc pin_arrival {pin} {
  sta::redirect_string_begin
  if {$::design eq "loaded"} {
    report_arrival -scene $::env(TREE_REPORT_CORNER) -digits 6 [get_pins $pin]
  } else {
    report_arrival -digits 6 [get_pins $pin]
  }
  set text [sta::redirect_string_end]
  if {![regexp {\((\S+) \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "clock_tree_report: no rising clock arrival at $pin."
  }
  list $early $late
}

set port [$block findBTerm $clock_name]
if {$port eq "NULL"} {
  error "clock_tree_report: no port $clock_name."
}
set root_net [$port getNet]

# Each entry: net, level of its driver (0 for the port), nearest clock gate above.
set queue [list [list $root_net 0 ""]]
set cells {}
set sinks {}
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net level gate
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![tree_cell $master]} {
      lappend sinks [list [$inst getName] [[$iterm getMTerm] getName] [$master getName] $level $gate]
      continue
    }
    # A clock gate's enable is no clock pin.
    if {[regexp {^ICG} [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set output $other
      }
    }
    if {$output eq ""} {
      continue
    }
    set out_net [$output getNet]
    dict set cells [$inst getName] [list [expr {$level + 1}] [$master getName] \
      [expr {[llength [$out_net getITerms]] - 1}] [net_span $out_net] "[$inst getName]/[[$output getMTerm] getName]"]
    set below $gate
    if {[regexp {^ICG} [$master getName]]} {
      set below [$inst getName]
    }
    lappend queue [list $out_net [expr {$level + 1}] $below]
  }
}
if {[dict size $cells] == 0} {
  error "clock_tree_report: $clock_name drives no tree."
}

# Driver of each sink net, to find the sink's leaf cell.
proc driver_of {inst_name pin_name} {
  set iterm [[$::block findInst $inst_name] findITerm $pin_name]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [[$other getInst] getName]
    }
  }
  return ""
}

# REPORT
set out [open $::env(TREE_REPORT_FILE) w]
puts $out "Clock tree of $clock_name, corner $::env(TREE_REPORT_CORNER)"
puts $out "design $design"
puts $out "spef   $spef"
puts $out "sdc    $sdc"
puts $out ""

# TRUNK
# From the port down to the first net with more than one load.
set port_box [[lindex [$port getBPins] 0] getBBox]
lassign [box_center $port_box] port_x port_y
set die [$block getDieArea]
puts $out [format "port %s at (%.2f, %.2f), die %.2f x %.2f um" $clock_name $port_x $port_y \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
set far 0.0
foreach corner [list [list [$die xMin] [$die yMin]] [list [$die xMin] [$die yMax]] [list [$die xMax] [$die yMin]] [list [$die xMax] [$die yMax]]] {
  lassign $corner cx cy
  set distance [expr {abs($cx / double($dbu) - $port_x) + abs($cy / double($dbu) - $port_y)}]
  if {$distance > $far} {
    set far $distance
  }
}
puts $out [format "half-perimeter from the port to the farthest die corner %.1f um" $far]
puts $out "TRUNK (port to the first branch, span as the half-perimeter of each net's pins)"
set net $root_net
set trunk_span 0.0
set trunk_cells 0
while {1} {
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend inputs $iterm
    }
  }
  set span [net_span $net]
  puts $out [format "  net %-40s loads %3d span %7.1f um" [$net getName] [llength $inputs] $span]
  if {[llength $inputs] != 1} {
    break
  }
  set trunk_span [expr {$trunk_span + $span}]
  set inst [[lindex $inputs 0] getInst]
  if {![dict exists $cells [$inst getName]]} {
    break
  }
  lassign [dict get $cells [$inst getName]] level master fanout span output
  lassign [inst_center $inst] x y
  puts $out [format "  cell %-39s %-22s at (%.2f, %.2f)" [$inst getName] $master $x $y]
  incr trunk_cells
  set net [[$inst findITerm [lindex [split $output /] end]] getNet]
}
puts $out [format "trunk: %d cells, %.1f um of span to the first branch" $trunk_cells $trunk_span]
puts $out ""

# LEVELS
set max_level 0
dict for {name data} $cells {
  lassign $data level master fanout span output
  if {$level > $max_level} {
    set max_level $level
  }
  dict lappend by_level $level [list $name $master $fanout $span $output]
}
puts $out "LEVELS (cells, masters, mean fanout, span and arrival at the output, ps from the clock edge)"
puts $out [format "%5s %5s %7s %9s %9s %9s  %s" level cells fanout span_um early late masters]
set total_area 0.0
set total_cells 0
set total_buffers 0
set buffer_area 0.0
for {set level 1} {$level <= $max_level} {incr level} {
  if {![dict exists $by_level $level]} {
    continue
  }
  set entries [dict get $by_level $level]
  set masters {}
  set fanout 0
  set span 0.0
  set early 0.0
  set late 0.0
  foreach entry $entries {
    lassign $entry name master cell_fanout cell_span output
    dict incr masters $master
    set fanout [expr {$fanout + $cell_fanout}]
    set span [expr {$span + $cell_span}]
    lassign [pin_arrival $output] cell_early cell_late
    set early [expr {$early + $cell_early}]
    set late [expr {$late + $cell_late}]
    set master_object [[ord::get_db] findMaster $master]
    set area [expr {[$master_object getWidth] * [$master_object getHeight] / double($dbu) / $dbu}]
    set total_area [expr {$total_area + $area}]
    incr total_cells
    if {![regexp {^ICG} $master]} {
      set buffer_area [expr {$buffer_area + $area}]
      incr total_buffers
    }
  }
  set count [llength $entries]
  set names {}
  foreach {master number} [lsort -stride 2 -index 0 $masters] {
    lappend names "$master:$number"
  }
  puts $out [format "%5d %5d %7.1f %9.1f %9.1f %9.1f  %s" $level $count [expr {double($fanout) / $count}] \
    [expr {$span / $count}] [expr {$early / $count}] [expr {$late / $count}] [join $names " "]]
}
puts $out [format "tree: %d cells, %.2f um2; %d buffers, %.2f um2" $total_cells $total_area $total_buffers $buffer_area]
puts $out ""

# SINK GROUPS
set groups {
  fft   {fft_*}   {}
  err   {err_*}   {}
  slope {slope_*} {}
  ifft  {}        {ifft_*}
  reg   {reg_*}   {reg_*}
}

proc register_clock_pins {inputs outputs} {
  set found {}
  if {[llength $inputs]} {
    set ports [get_ports $inputs -filter "direction == input"]
    foreach pin [get_fanout -from $ports -endpoints_only] {
      if {[$pin is_top_level_port]} {
        continue
      }
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"] {
        lappend found [get_full_name $clock_pin]
      }
    }
  }
  if {[llength $outputs]} {
    set ports [get_ports $outputs -filter "direction == output"]
    foreach pin [get_fanin -to $ports -startpoints_only] {
      if {![$pin is_top_level_port] && [get_property $pin is_clock]} {
        lappend found [get_full_name $pin]
      }
    }
  }
  return [lsort -unique $found]
}

set sink_level {}
foreach sink $sinks {
  lassign $sink inst pin master level
  dict set sink_level [string map {\\ {}} "$inst/$pin"] [list $level $master]
}

proc histogram {levels} {
  set counts {}
  foreach level $levels {
    dict incr counts $level
  }
  set text {}
  foreach level [lsort -integer [dict keys $counts]] {
    lappend text "$level:[dict get $counts $level]"
  }
  join $text " "
}

puts $out "SINKS BY LEVEL (level of the leaf cell that drives them: count)"
set register_levels {}
set macro_levels {}
dict for {pin data} $sink_level {
  lassign $data level master
  if {[[[ord::get_db] findMaster $master] isBlock]} {
    lappend macro_levels $level
  } else {
    lappend register_levels $level
  }
}
puts $out [format "%-10s %5d  %s" registers [llength $register_levels] [histogram $register_levels]]
puts $out [format "%-10s %5d  %s" macros [llength $macro_levels] [histogram $macro_levels]]
foreach {group inputs outputs} $groups {
  set levels {}
  foreach pin [register_clock_pins $inputs $outputs] {
    set pin [string map {\\ {}} $pin]
    if {[dict exists $sink_level $pin]} {
      lappend levels [lindex [dict get $sink_level $pin] 0]
    }
  }
  puts $out [format "%-10s %5d  %s" $group [llength $levels] [histogram $levels]]
}
puts $out ""

# PORT GROUPS
# Mean clock arrival, midway between early and late, at each group's registers against that of
# every register the tree reaches.
set all_sum 0.0
set all_count 0
set register_arrival {}
dict for {pin data} $sink_level {
  lassign $data level master
  if {[[[ord::get_db] findMaster $master] isBlock] || [regexp {^ICG} $master]} {
    continue
  }
  lassign [pin_arrival $pin] early late
  set mid [expr {($early + $late) / 2.0}]
  dict set register_arrival $pin $mid
  set all_sum [expr {$all_sum + $mid}]
  incr all_count
}
set all_mean [expr {$all_sum / $all_count}]
puts $out [format "PORT GROUPS (ps against the mean of %d registers, %.1f ps)" $all_count $all_mean]
foreach {group inputs outputs} $groups {
  set offsets {}
  foreach pin [register_clock_pins $inputs $outputs] {
    set pin [string map {\\ {}} $pin]
    if {[dict exists $register_arrival $pin]} {
      lappend offsets [list [expr {[dict get $register_arrival $pin] - $all_mean}] $pin]
    }
  }
  if {[llength $offsets] == 0} {
    continue
  }
  set offsets [lsort -real -index 0 $offsets]
  set values [lmap entry $offsets { lindex $entry 0 }]
  puts $out [format "%-6s %5d mean %+6.1f earliest %+6.1f latest %+6.1f  %s .. %s" $group [llength $offsets] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0] [lindex $values end] \
    [lindex $offsets 0 1] [lindex $offsets end 1]]
}
puts $out ""

# LEAVES
set leaf_fanouts {}
set leaf_spans {}
set leaf_masters {}
set leaf_levels {}
dict for {name data} $cells {
  lassign $data level master fanout span output
  set inst [$block findInst $name]
  set net [[$inst findITerm [lindex [split $output /] end]] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other ne $inst && ![tree_cell [$other getMaster]]} {
      incr registers
    }
  }
  if {$registers == 0 || [regexp {^ICG} $master]} {
    continue
  }
  lappend leaf_fanouts $fanout
  lappend leaf_spans $span
  dict incr leaf_masters $master
  lappend leaf_levels $level
}
set leaf_fanouts [lsort -integer $leaf_fanouts]
set count [llength $leaf_fanouts]
puts $out "LEAF BUFFERS (buffers that drive sinks)"
if {$count > 0} {
  puts $out [format "count %d, fanout min %d median %d mean %.1f max %d, span mean %.1f um" $count \
    [lindex $leaf_fanouts 0] [lindex $leaf_fanouts [expr {$count / 2}]] \
    [expr {double([tcl::mathop::+ {*}$leaf_fanouts]) / $count}] [lindex $leaf_fanouts end] \
    [expr {[tcl::mathop::+ {*}$leaf_spans] / $count}]]
  set names {}
  foreach {master number} [lsort -stride 2 -index 0 $leaf_masters] {
    lappend names "$master:$number"
  }
  puts $out "masters [join $names { }]"
  puts $out "levels  [histogram $leaf_levels]"
}
puts $out ""

# GATED BRANCHES
# Registers behind each clock gate and their levels; the ungated rest under "none".
set branch {}
foreach sink $sinks {
  lassign $sink inst pin master level gate
  if {[[[ord::get_db] findMaster $master] isBlock]} {
    continue
  }
  if {$gate eq ""} {
    set gate none
  }
  dict lappend branch $gate $level
}
puts $out "GATED BRANCHES (gate level, registers, register levels)"
set rows {}
dict for {gate levels} $branch {
  set gate_level 0
  if {[dict exists $cells $gate]} {
    set gate_level [lindex [dict get $cells $gate] 0]
  }
  lappend rows [list $gate $gate_level [llength $levels] [histogram $levels]]
}
foreach row [lsort -integer -decreasing -index 2 $rows] {
  puts $out [format "%-48s %3d %5d  %s" {*}$row]
}
puts $out ""

# CLOCK GATES
puts $out "CLOCK GATES (level, fanout, place, arrival at GCLK in ps)"
puts $out [format "%-48s %-22s %5s %6s %-18s %8s %8s" gate master level fanout place early late]
dict for {name data} $cells {
  lassign $data level master fanout span output
  if {![regexp {^ICG} $master]} {
    continue
  }
  lassign [inst_center [$block findInst $name]] x y
  lassign [pin_arrival $output] early late
  puts $out [format "%-48s %-22s %5d %6d %-18s %8.1f %8.1f" $name $master $level $fanout [format "(%.2f, %.2f)" $x $y] $early $late]
}
close $out
puts "clock_tree_report: $::env(TREE_REPORT_FILE) written."
