source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $report_dir/$::env(REPORT_STAGE).spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# SLACK BY CORNER
proc corner_slack {corner delay} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path_end slack]
    set total [expr {$total + $slack}]
    incr failing
  }
  set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  foreach path_end $paths {
    set slack [get_property $path_end slack]
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $worst $total $failing]
}

set figures {}
foreach corner {slow fast} {
  lassign [corner_slack $corner max] wns tns setup_failing
  lassign [corner_slack $corner min] whs ths hold_failing
  lappend figures [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps (%d ends)  hold WNS %7.1f ps  TNS %8.1f ps (%d ends)" \
    $corner $wns $tns $setup_failing $whs $ths $hold_failing]
}

foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format end
  report_checks -corner $corner -path_delay min -group_path_count 5 -format end
}
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1
report_checks -corner fast -path_delay min -group_path_count 3 -fields {fanout capacitance slew} -digits 1

# CLOCK TREE
# Insertion delay is the mean arrival at the register clock pins, as the port budgets count it.
foreach corner {slow fast} {
  report_clock_skew -setup -corner $corner
  report_clock_skew -hold -corner $corner
}
set arrivals [::clock_arrival::sinks core_clk]
foreach corner [dict keys $arrivals] {
  set times [dict values [dict get $arrivals $corner]]
  set mean [::clock_arrival::mean [dict get $arrivals $corner]]
  lappend figures [format "%-5s core_clk insertion mean %6.1f ps, from %6.1f to %6.1f ps over %d registers" \
    $corner $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# Port registers: the first register behind each data input and the last one before each output.
set port_pins {}
foreach pin [get_fanout -from [get_ports {fft_* err_* slope_*}] -endpoints_only] {
  lappend port_pins [get_full_name [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"]]
}
foreach pin [get_fanin -to [get_ports ifft_*] -startpoints_only] {
  if {[get_property $pin is_clock]} {
    lappend port_pins [get_full_name $pin]
  }
}
set port_pins [lsort -unique $port_pins]
foreach corner [dict keys $arrivals] {
  set pins [dict get $arrivals $corner]
  set mean [::clock_arrival::mean $pins]
  set worst 0.0
  set worst_pin ""
  set count 0
  dict for {pin time} $pins {
    if {[get_full_name $pin] in $port_pins} {
      incr count
      if {abs($time - $mean) > abs($worst)} {
        set worst [expr {$time - $mean}]
        set worst_pin [get_full_name $pin]
      }
    }
  }
  lappend figures [format "%-5s port registers: %d, farthest from the mean %+.1f ps (%s)" $corner $count $worst $worst_pin]
}

# ROUTING
set drc_file $::env(DRC_REPORT)
if {![file exists $drc_file]} {
  utl::error FLW 960 "No router DRC report at $drc_file."
}
set drc_handle [open $drc_file]
set violations [regexp -all -line {^\s*violation type} [read $drc_handle]]
close $drc_handle
lappend figures "router DRC violations: $violations"

# AREA
report_design_area
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
lappend figures [format "cells %d, cell area %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $cell_count $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

puts "\nSUMMARY $::env(REPORT_STAGE)"
foreach line $figures {
  puts $line
}
set summary [open $report_dir/$::env(REPORT_STAGE)_summary.txt w]
puts $summary [join $figures "\n"]
close $summary
