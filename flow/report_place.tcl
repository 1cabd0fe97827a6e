source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
report_design_area

# SETUP AND HOLD
# Clocks are ideal until the tree is built; the SDC brings uncertainty and derates.
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end

proc pin_place {pin dbu} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm == "NULL"} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [format "(%6.1f %6.1f)" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

puts "\nWorst paths: slack, logic levels, start and end with their places (um)"
set rank 0
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $paths 0 9] {
  incr rank
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set levels [expr {([llength [get_property $path_end points]] - 2) / 2}]
  puts [format "%2d %8.1f ps %3d levels  %s %s -> %s %s" $rank [get_property $path_end slack] $levels \
    [get_full_name $start] [pin_place $start $dbu] [get_full_name $end] [pin_place $end $dbu]]
}

report_checks -path_delay max -corner slow -path_group core_clk -group_path_count 3 \
  -fields {fanout capacitance slew} -digits 1

# CONGESTION
# A global route here is only an estimate; the database is not written back.
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
