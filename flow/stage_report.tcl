source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_REPORT_DB).odb $::env(STAGE_REPORT_DB).sdc

# The layout can be timed against another period's constraints, read as the flow reads them after the tree.
if {[info exists ::env(STAGE_REPORT_SDC)] && $::env(STAGE_REPORT_SDC) != ""} {
  set ::clock_tree_built 1
  read_sdc $::env(STAGE_REPORT_SDC)
}

# PARASITICS
if {[info exists ::env(STAGE_REPORT_SPEF)] && $::env(STAGE_REPORT_SPEF) != ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(STAGE_REPORT_SPEF)
} elseif {[string match 5_* $::env(STAGE_REPORT_DB)] || [string match 6_* $::env(STAGE_REPORT_DB)]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  if {[string match 4_* $::env(STAGE_REPORT_DB)]} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
}

report_worst_slack -max
report_tns

# STAGES
# Ends under the margin are grouped by register (bit indices dropped) and by the register that
# starts their worst path. Each group's worst path is split into launch clock, clock-to-output,
# cell and wire delay, and what the capture side leaves of the period.
set margin $::env(STAGE_REPORT_MARGIN)
set period [get_property [get_clocks core_clk] period]
set groups [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack] {
  if {[get_full_name [get_property $path_end endpoint_clock]] != "core_clk"} {
    continue
  }
  set start [regsub -all {\[[0-9]+\]} [get_full_name [get_property $path_end startpoint]] {[*]}]
  set end [regsub -all {\[[0-9]+\]} [get_full_name [get_property $path_end endpoint]] {[*]}]
  set start [regsub {/[A-Z]+$} $start {}]
  set end [regsub {/[A-Z]+$} $end {}]
  set key "$start -> $end"
  if {[dict exists $groups $key]} {
    dict incr counts $key
    continue
  }
  dict set counts $key 1
  set points [get_property $path_end points]
  set launch [get_property [lindex $points 0] arrival]
  set clock_to_output ""
  set cells 0.0
  set wires 0.0
  set levels 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    set delay [expr {[get_property [lindex $points $index] arrival] - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
    if {[get_property $pin direction] != "output"} {
      set wires [expr {$wires + $delay}]
    } elseif {$clock_to_output == ""} {
      set clock_to_output $delay
    } else {
      set cells [expr {$cells + $delay}]
      incr levels
    }
  }
  set required [get_property $path_end required]
  dict set groups $key [list [get_property $path_end slack] $launch $clock_to_output $cells $levels $wires \
    [expr {$required - $period}]]
}

puts [format "\nEnds under %.0f ps at %.0f ps, grouped: count, worst slack, launch clock, clock-to-output," $margin $period]
puts "cell delay (levels), wire delay, capture clock less setup and uncertainty (all ps)"
dict for {key figures} $groups {
  lassign $figures slack launch clock_to_output cells levels wires capture
  puts [format "%4d %7.1f  clk %5.1f  c2q %5.1f  cells %6.1f (%2d)  wires %5.1f  capture %6.1f  %s" \
    [dict get $counts $key] $slack $launch $clock_to_output $cells $levels $wires $capture $key]
}

# NAMED STAGES
# The worst setup slack into the registers of each pipeline stage named in flow/stages.txt.
set stage_file [open $::env(STAGE_REPORT_STAGES)]
puts "\nWorst setup slack by stage (ps)"
while {[gets $stage_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line label pattern
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    utl::error FLW 990 "Stage $label: no pins match $pattern."
  }
  set path_end [lindex [find_timing_paths -path_delay max -to $pins -sort_by_slack -group_path_count 1] 0]
  puts [format "%-28s %4d ends  %7.1f  from %s" $label [llength $pins] [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]]]
}
close $stage_file
