set report_file $::env(CLONE_REPORT)
set margin 10.0

# LIBRARIES AND DESIGN
# CLONE_NETLIST times the routed netlist instead of the database, for a second timer.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
if {[info exists ::env(CLONE_NETLIST)]} {
  read_verilog $::env(CLONE_NETLIST)
  link_design $::env(DESIGN_NAME)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_db $::env(CLONE_DB)
}

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same SPEF.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CLONE_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(CLONE_SDC)
set_propagated_clock [all_clocks]

# The router's timer slows the carry arcs of the full adders by about 10 ps whenever a case
# analysis is set. The phase accumulator came out at -7.8 ps there and at +31.7 ps in OpenSTA,
# on the same netlist and SPEF. The scan_en constant is lifted and its setup cut instead, as in
# the flow's constraints. No path through the registers below starts at scan_en.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# GROUPS
# A copy is a label, its kind (reg or port) and its RTL register or port names, one a bit.
set lanes {0 1}
set units {u_tap_b0_x u_tap_b0_y u_tap_b1_x u_tap_b1_y}
set groups {}

proc add_copy {group label kind names} {
  upvar groups groups
  dict lappend groups $group [list $label $kind $names]
}

proc bits {stem count {first 0}} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$stem\[$bit\]"
  }
  return $names
}

add_copy "valid F0" u_bin_in.valid_f0 reg u_bin_in.valid_f0
foreach lane $lanes {
  add_copy "valid F0" "u_bin_in.lane_valid\[$lane\]" reg "u_bin_in.lane_valid\[$lane\]"
}
foreach index {0 1 2 3} {
  add_copy "valid F0" "u_bin_in.tap_valid\[$index\]" reg "u_bin_in.tap_valid\[$index\]"
}

# Release 1.6's delay buffers keep their own write valids, so its lane copies end at F2.
set lane_stages {1 2 3}
if {[info exists ::env(CLONE_LANE_STAGES)]} {
  set lane_stages $::env(CLONE_LANE_STAGES)
}
foreach stage $lane_stages {
  foreach lane $lanes {
    add_copy "valid F$stage" "lane_valid_f$stage\[$lane\]" reg "lane_valid_f$stage\[$lane\]"
  }
}
foreach stage {1 2 3 4 5} {
  foreach unit $units {
    add_copy "valid F$stage" $unit.valid_f$stage reg $unit.valid_f$stage
  }
}

add_copy "valid U0" u_err_in.valid_u0 reg u_err_in.valid_u0
foreach lane $lanes {
  add_copy "valid U0" "u_err_in.lane_u0\[$lane\]" reg "u_err_in.lane_u0\[$lane\]"
}
add_copy "valid U1" u_err_in.valid_u1 reg u_err_in.valid_u1
foreach lane $lanes {
  add_copy "valid U1" "u_err_in.lane_u1\[$lane\]" reg "u_err_in.lane_u1\[$lane\]"
}
foreach index {0 1 2 3} {
  add_copy "valid U1" "u_err_in.tap_u1\[$index\]" reg "u_err_in.tap_u1\[$index\]"
}
foreach index {0 1 2 3} {
  add_copy "valid U2" "u_err_in.tap_u2\[$index\]" reg "u_err_in.tap_u2\[$index\]"
}
foreach stage {3 4 5 6} {
  foreach unit $units {
    add_copy "valid U$stage" $unit.valid_u$stage reg $unit.valid_u$stage
  }
}

add_copy mu "u_err_in.mu_u1\[3:0\]" reg [bits u_err_in.mu_u1 4]
foreach index {0 1 2 3} {
  set first [expr {4 * $index}]
  add_copy mu "u_err_in.tap_mu\[[expr {$first + 3}]:$first\]" reg [bits u_err_in.tap_mu 4 $first]
}

add_copy adapt_en u_regs.adapt_en reg u_regs.adapt_en
foreach index {0 1 2 3} {
  add_copy adapt_en "u_regs.adapt_copy\[$index\]" reg "u_regs.adapt_copy\[$index\]"
}

add_copy slope "u_phase.slope\[15:0\]" reg [bits u_phase.slope 16]
add_copy slope "u_phase.step_taken\[28:0\]" reg [bits u_phase.step_taken 29]
foreach lane $lanes {
  add_copy slope "u_phase.start_ready\[$lane\]\[28:0\]" reg [bits "u_phase.start_ready\[$lane\]" 29]
}

# Block start is decoded from the port in cycle 0 and never registered, so its port stands in.
add_copy "block start" "fft_start (port)" port fft_start

# REGISTERS BY RTL NAME
# Synthesis names a flop after its RTL register with a cell suffix ($_DFF_P_ and the like). A
# copy made later keeps the RTL part, so every flop under one RTL name is counted.
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
  set name [get_full_name $cell]
  set cut [string first {$_} $name]
  if {$cut > 0} {
    dict lappend registers [string range $name 0 [expr {$cut - 1}]] $cell
  }
}

# FANOUT
# Sinks behind buffers and inverters, with the number of those cells.
proc tree {net} {
  set sinks {}
  set cells 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      incr cells
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lassign [tree [get_nets -of_objects $output]] more more_cells
      lappend sinks {*}$more
      incr cells $more_cells
    } else {
      lappend sinks $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    lappend sinks $port
  }
  return [list $sinks $cells]
}

# The unit of an endpoint is its instance path without the cell and without clock-gate
# wrappers or generate blocks.
proc unit_of {pin} {
  set path [split [get_full_name [get_cells -of_objects $pin]] .]
  set path [lrange $path 0 end-1]
  while {[llength $path] && [regexp {^(g_|u_gate|u_.*_gate)} [lindex $path end]]} {
    set path [lrange $path 0 end-1]
  }
  if {![llength $path]} {
    return feq
  }
  return [join $path .]
}

# SLACK
# Worst slack through the pins, apart for the scan inputs of the next flops in the chain.
proc worst {pins delay corner} {
  set functional ""
  set scan ""
  foreach path_end [find_timing_paths -through $pins -path_delay $delay -scenes $corner \
      -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {[regexp {/SI$} [get_full_name [get_property $path_end endpoint]]]} {
      if {$scan eq "" || $slack < $scan} { set scan $slack }
    } elseif {$functional eq "" || $slack < $functional} {
      set functional $slack
    }
  }
  return [list $functional $scan]
}

proc worst_to {pins corner} {
  set worst ""
  foreach path_end [find_timing_paths -to $pins -path_delay max -scenes $corner -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc show {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

# MEASURE
set copy_lines {}
set group_lines {}
set flagged {}
dict for {group copies} $groups {
  set group_fanout 0
  set group_tree 0
  set group_sinks 0
  set group_setup ""
  set group_hold ""
  foreach copy $copies {
    lassign $copy label kind names
    set drivers {}
    set inputs {}
    set cells {}
    foreach name $names {
      if {$kind eq "port"} {
        set port [get_ports -quiet $name]
        if {![llength $port]} {
          error "$group: no port $name"
        }
        lappend drivers $port
        continue
      }
      if {![dict exists $registers $name]} {
        error "$group: no register named $name in the netlist"
      }
      foreach cell [dict get $registers $name] {
        lappend cells $cell
        lappend drivers [get_pins -of_objects $cell -filter "direction == output"]
        lappend inputs [get_pins -of_objects $cell -filter "direction == input && name == D"]
      }
    }

    set fanout 0
    set tree_sinks 0
    set tree_cells 0
    set copy_sinks 0
    foreach driver $drivers {
      if {$kind eq "port"} {
        set net [get_nets [get_full_name $driver]]
      } else {
        set net [get_nets -of_objects $driver]
      }
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
      lassign [tree $net] sinks buffers
      set fanout [expr {max($fanout, $loads)}]
      set tree_sinks [expr {max($tree_sinks, [llength $sinks])}]
      incr tree_cells $buffers
      incr copy_sinks [llength $sinks]
    }

    set reached {}
    foreach pin [get_fanout -from $drivers -endpoints_only] {
      if {![regexp {/SI$} [get_full_name $pin]]} {
        lappend reached [unit_of $pin]
      }
    }
    set reached [lsort -unique $reached]
    if {![llength $reached]} {
      error "$group: $label reaches no endpoint"
    }

    lassign [worst $drivers max slow] setup setup_scan
    lassign [worst $drivers min fast] hold hold_scan
    if {$setup eq "" || $hold eq ""} {
      error "$group: no timed path through $label"
    }
    set setup_in [expr {[llength $inputs] ? [worst_to $inputs slow] : ""}]

    set extra [expr {$kind eq "reg" ? [llength $cells] - [llength $names] : 0}]
    lappend copy_lines [format "%-12s %-30s %4d %4d %6d %6d %5d %8s %8s %8s %8s  %s" \
      $group $label [llength $names] $extra $fanout $tree_sinks $tree_cells [show $setup_in] \
      [show $setup] [show $hold] [show $hold_scan] [join $reached " "]]

    set group_fanout [expr {max($group_fanout, $fanout)}]
    set group_tree [expr {max($group_tree, $tree_sinks)}]
    incr group_sinks $copy_sinks
    if {$group_setup eq "" || $setup < $group_setup} { set group_setup $setup }
    if {$group_hold eq "" || $hold < $group_hold} { set group_hold $hold }
  }

  set flag ""
  if {$group_setup < 0} {
    set flag FAILS
    lappend flagged $group
  } elseif {$group_setup < $margin} {
    set flag "within $margin ps"
    lappend flagged $group
  }
  lappend group_lines [format "%-12s %6d %8d %8d %8d %9s %9s  %s" $group [llength $copies] \
    $group_fanout $group_tree $group_sinks [show $group_setup] [show $group_hold] $flag]
}

# REPORT
set lines {}
lappend lines "Broadcast registers and their copies, setup at slow and hold at fast (ps)"
lappend lines ""
lappend lines [format "%-12s %-30s %4s %4s %6s %6s %5s %8s %8s %8s %8s  %s" group copy bits more \
  Q_fan tree bufs setup_D setup_Q hold_Q hold_SI units]
lappend lines {*}$copy_lines
lappend lines ""
lappend lines "Q_fan and tree are the largest over the bits of a copy: loads on the output net, and sinks"
lappend lines "behind its buffers and inverters. bufs counts those cells, more the flops beyond one a bit."
lappend lines "setup_Q and hold_Q are the worst paths through the outputs to functional ends, hold_SI"
lappend lines "those to the next scan input, setup_D the worst path into the copy."
lappend lines ""
lappend lines [format "%-12s %6s %8s %8s %8s %9s %9s  %s" group copies Q_fan tree sinks setup hold flag]
lappend lines {*}$group_lines
lappend lines ""
if {[llength $flagged]} {
  lappend lines "Within $margin ps of failing setup: [join $flagged {, }]"
} else {
  lappend lines "No group is within $margin ps of failing setup."
}

puts [join $lines "\n"]
set handle [open $report_file w]
puts $handle [join $lines "\n"]
close $handle
