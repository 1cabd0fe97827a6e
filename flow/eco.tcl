source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set eco_dir $::env(ECO_RESULTS_DIR)
file mkdir $eco_dir

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $eco_dir/eco_before.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# WHAT IS LEFT
proc failing_ends {delay} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    lappend ends [get_property $path_end endpoint]
  }
  return $ends
}

set setup_ends [failing_ends max]
set hold_ends [failing_ends min]
utl::info FLW 970 "ECO: [llength $setup_ends] setup and [llength $hold_ends] hold ends fail with extracted parasitics."
report_worst_slack -max
report_worst_slack -min

if {[llength $setup_ends] == 0 && [llength $hold_ends] == 0} {
  utl::info FLW 971 "ECO: nothing to repair, the routed database is written unchanged."
  orfs_write_db $eco_dir/6_1_fill.odb
  write_sdc -no_timestamp $eco_dir/6_1_fill.sdc
  # The script runs at the top level of the session, where only exit ends it early.
  exit 0
}

# REPAIR
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
# Only ends that fail are repaired. The flow's hold margin is not chased here: at that margin the
# hold repair of a met design resized 774 cells and added 888 buffers.
if {[llength $setup_ends] > 0} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -verbose
}
if {[llength $hold_ends] > 0} {
  repair_timing -hold -hold_margin 0 -hold_missed_only -verbose
}

# Hold repair can leave a few ends behind (RSZ-0064). Each gets one delay cell in front of it.
set delay_cell [get_lib_cells */HB2xp67_ASAP7_75t_R]
set count 0
foreach pin [failing_ends min] {
  if {[get_property $pin direction] != "input"} {
    continue
  }
  insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
  incr count
}
utl::info FLW 972 "ECO: $count delay cells put in front of hold ends that repair left."

# Only new and resized cells move: the rest are locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName]
      && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Every net with a pin on a new, resized or moved cell loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] == [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 973 "ECO: [dict size $touched] nets routed again."

filler_placement $::env(FILL_CELLS)
global_connect
global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion.rpt
detailed_route -output_drc $eco_dir/eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
if {![design_is_routed]} {
  utl::error FLW 974 "ECO: nets are left unrouted."
}

orfs_write_db $eco_dir/6_1_fill.odb
write_sdc -no_timestamp $eco_dir/6_1_fill.sdc
