# INPUTS
foreach name {PORT_SKEW_DB PORT_SKEW_SPEF PORT_SKEW_SDC PORT_SKEW_LIBS PORT_SKEW_MODE PORT_SKEW_CORNER PORT_SKEW_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "port_skew_report: $name is not set."
  }
}
set design $::env(PORT_SKEW_DB)
set spef $::env(PORT_SKEW_SPEF)
set sdc $::env(PORT_SKEW_SDC)
foreach file [concat $::env(PORT_SKEW_LIBS) [list $design $spef $sdc]] {
  if {![file readable $file] || [file size $file] == 0} {
    error "port_skew_report: $file is missing or empty."
  }
}

# LIBRARIES AND DESIGN
suppress_message STA 1212
foreach lib $::env(PORT_SKEW_LIBS) {
  read_liberty $lib
}
# The router writes its databases in a schema newer than this session reads, so a layout can
# come in as its DEF.
if {[file extension $design] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# WHAT-IF CELL CHANGES
# PORT_SKEW_SWAPS lists instance and master pairs to time the tree with other cells, such as
# clock gates at another threshold voltage.
set swaps {}
if {[info exists ::env(PORT_SKEW_SWAPS)]} {
  set swaps $::env(PORT_SKEW_SWAPS)
}
foreach {instance master} $swaps {
  if {[get_cells -quiet $instance] eq "" || [get_lib_cells -quiet */$master] eq ""} {
    error "port_skew_report: no instance $instance or no cell $master to swap."
  }
  replace_cell $instance $master
}

# PARASITICS AND CONSTRAINTS
# Only one corner is loaded, so the SDC's register-file derates and every delay are that corner's.
read_spef $spef
set ::env(SIGNOFF_ROLE) $::env(PORT_SKEW_CORNER)
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# Outputs that drive nothing (unused full-adder and register-file outputs) have no parasitics.
# Any other driver without them means the SPEF is not this database's.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "port_skew_report: no parasitic annotation summary."
}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    continue
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  error "port_skew_report: [llength $unannotated] drivers of loaded nets have no parasitics in $spef, such as [lindex $unannotated 0]."
}

# CLOCK ARRIVALS
# The mean is the one the port budgets count from: each register's arrival midway between early
# and late, clock gates and macros left out.
set clock_names {core_clk cfg_clk}
foreach clock $clock_names {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $pins] == 0} {
    error "port_skew_report: $clock reaches no register through a built tree."
  }
  if {[dict size $means] != 1} {
    error "port_skew_report: $clock has [dict size $means] corners loaded, expected one."
  }
  set mean($clock) [lindex [dict values $means] 0]
  set count($clock) [dict size $pins]
  dict for {pin corners} $pins {
    set arrival([get_full_name $pin]) [list $clock [lindex [dict values $corners] 0]]
  }
}

# PORT GROUPS
# A port register is the first register behind an input or the last one before an output.
set groups {
  fft   west  {fft_*}   {}
  err   north {err_*}   {}
  slope north {slope_*} {}
  ifft  east  {}        {ifft_*}
  reg   south {reg_*}   {reg_*}
  scan  south {scan_in*} {scan_out*}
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

# The cell that drives a pin's net, and its clock input.
proc net_driver {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach other [get_pins -of_objects $net -filter "direction == output"] {
    return [get_full_name $other]
  }
  return ""
}

proc clock_input {cell} {
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      return [get_full_name $pin]
    }
  }
  return ""
}

proc place {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  format "(%.2f, %.2f)" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc pin_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -digits 6 [get_pins $pin]
  set text [sta::redirect_string_end]
  if {![regexp {\((\S+) \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "port_skew_report: no rising clock arrival at $pin."
  }
  return [expr {($early + $late) / 2}]
}

# The drivers from a register's clock pin back to the clock port: {cell master place output arrival}.
proc tree_path {clock_pin} {
  set path {}
  set pin $clock_pin
  while {1} {
    set driver [net_driver $pin]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects [get_pins $driver]]
    set name [get_full_name $cell]
    set path [linsert $path 0 [list $name [get_property $cell ref_name] [place $cell] [pin_arrival $driver]]]
    set pin [clock_input $name]
    if {$pin eq "" || [llength $path] > 64} {
      error "port_skew_report: no clock input on $name behind $clock_pin."
    }
  }
  if {[llength $path] == 0} {
    error "port_skew_report: $clock_pin is clocked straight from its port, with no tree."
  }
  return $path
}

# The clock gate nearest the register on its way to the port, or none.
proc nearest_gate {clock_pin} {
  set pin $clock_pin
  for {set level 0} {$level < 64} {incr level} {
    set driver [net_driver $pin]
    if {$driver eq ""} {
      return "none"
    }
    set cell [get_cells -of_objects [get_pins $driver]]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
    set pin [clock_input [get_full_name $cell]]
  }
  error "port_skew_report: no clock port behind $clock_pin."
}

proc ps {seconds} {
  set text [format "%+.1f" [expr {$seconds * 1e12}]]
  if {$text in {-0.0 +0.0}} {
    return "0.0"
  }
  return $text
}

set rows {}
foreach {group side inputs outputs} $groups {
  set by_clock {}
  foreach pin [register_clock_pins $inputs $outputs] {
    if {![info exists arrival($pin)]} {
      continue
    }
    lassign $arrival($pin) clock time
    dict lappend by_clock $clock [list $pin [expr {$time - $mean($clock)}]]
  }
  if {[dict size $by_clock] == 0} {
    error "port_skew_report: the $group ports reach no register."
  }
  dict for {clock entries} $by_clock {
    set sorted [lsort -real -index 1 $entries]
    set offsets [lmap entry $sorted { lindex $entry 1 }]
    set group_mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    lappend rows [list $group $side $clock [llength $sorted] $group_mean [lindex $sorted 0] [lindex $sorted end] $sorted]
  }
}

# REPORT
set out [open $::env(PORT_SKEW_REPORT) w]
puts $out "Port registers, mode $::env(PORT_SKEW_MODE), corner $::env(PORT_SKEW_CORNER)"
puts $out "design $design"
puts $out "spef   $spef"
puts $out "sdc    $sdc"
foreach {instance master} $swaps {
  puts $out "what-if $instance as $master"
}
foreach clock $clock_names {
  puts $out [format "%-8s mean arrival %.1f ps over %d registers" $clock [expr {$mean($clock) * 1e12}] $count($clock)]
}
puts $out ""

puts $out "GROUPS (ps against the mean of all registers of the clock)"
puts $out [format "%-6s %-6s %-9s %5s %7s %9s %7s" group side clock count mean earliest latest]
foreach row $rows {
  lassign $row group side clock registers group_mean earliest latest entries
  puts $out [format "%-6s %-6s %-9s %5d %7s %9s %7s" $group $side $clock $registers \
    [ps $group_mean] [ps [lindex $earliest 1]] [ps [lindex $latest 1]]]
}
puts $out ""

puts $out "EARLIEST AND LATEST"
foreach row $rows {
  lassign $row group side clock registers group_mean earliest latest entries
  foreach label {earliest latest} entry [list $earliest $latest] {
    lassign $entry pin offset
    set path [tree_path $pin]
    lassign [lindex $path end] leaf master leaf_place
    puts $out [format "%-6s %-9s %-8s %7s  %s  leaf %s %s %s, level %d" $group $clock $label [ps $offset] $pin \
      $leaf $master $leaf_place [llength $path]]
  }
}
puts $out ""

puts $out "CLOCK GATES (the gate nearest each port register, ps against the clock's mean)"
puts $out [format "%-6s %-44s %-20s %-16s %5s %7s %9s %7s" group gate master place count mean earliest latest]
foreach row $rows {
  lassign $row group side clock registers group_mean earliest latest entries
  set by_gate {}
  foreach entry $entries {
    dict lappend by_gate [nearest_gate [lindex $entry 0]] [lindex $entry 1]
  }
  dict for {gate offsets} $by_gate {
    set master -
    set gate_place -
    if {$gate ne "none"} {
      set cell [get_cells $gate]
      set master [get_property $cell ref_name]
      set gate_place [place $cell]
    }
    set offsets [lsort -real $offsets]
    puts $out [format "%-6s %-44s %-20s %-16s %5d %7s %9s %7s" $group $gate $master $gate_place [llength $offsets] \
      [ps [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]] [ps [lindex $offsets 0]] [ps [lindex $offsets end]]]
  }
}
puts $out ""

puts $out "TREE (clock arrival at each driver's output, ps from the clock edge)"
foreach row $rows {
  lassign $row group side clock registers group_mean earliest latest entries
  foreach label {earliest latest} entry [list $earliest $latest] {
    set pin [lindex $entry 0]
    puts $out "$group $label $pin"
    set level 1
    foreach step [tree_path $pin] {
      lassign $step cell master cell_place time
      puts $out [format "  %2d %-44s %-26s %-18s %8.1f" $level $cell $master $cell_place $time]
      incr level
    }
  }
}
close $out
puts "port_skew_report: $::env(PORT_SKEW_REPORT) written."
