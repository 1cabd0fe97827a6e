# ECO ROUND OF THE 1.525 GHZ GRADE
# The 1.475 GHz block's ECO round (the flow's ECO script), with one change: the repair starts from
# sign-off's parasitics of the routed database, not from the router's own extraction. The router's
# extractor reads the same rules differently; on the release 1.1 database its shift hold at FF
# read 3.3 ps above sign-off's, all of it from the parasitics (runs, "Shift hold at FF, sign-off
# against the ECO stage's timing"), and on the grade sign-off read two ends under the 10 ps margin
# that the round had left above it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set eco_dir $::env(ECO_RESULTS_DIR)
file mkdir $eco_dir

# MODES
# The functional mode takes the flow's constraints. Shift has a mode of its own, because in it
# both clocks come from one source, so the crossings from core_clk into the register port are
# timed for hold there and nowhere else.
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_CONSTRAINTS)
read_sdc -mode shift $::env(ECO_SHIFT_CONSTRAINTS)
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# PARASITICS
# The repair starts from sign-off's own extraction of the routed database at SS and FF
# (ECO_SIGNOFF_PARASITICS), so that it picks the ends that sign-off reads under the margin. After
# routing, the touched nets are timed by the router's extraction of the result.
proc read_parasitics {slow_spef fast_spef} {
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
  read_spef -name routed_slow $slow_spef
  read_spef -name routed_fast $fast_spef
}

set signoff_parasitics $::env(ECO_SIGNOFF_PARASITICS)
foreach corner {SS FF} {
  if {![file exists $signoff_parasitics/$corner.spef]} {
    utl::error FLW 998 "ECO: no sign-off parasitics at $signoff_parasitics/$corner.spef."
  }
}
read_parasitics $signoff_parasitics/SS.spef $signoff_parasitics/FF.spef
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES) -spef routed_slow
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES) -spef routed_fast
set_mode func

# WHAT IS LEFT
# Paths are searched in every scene of both modes.
proc failing_ends {delay margin} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [get_property $path_end endpoint]
  }
  return $ends
}

proc report_scenes {stage} {
  foreach scene {slow fast shift_slow shift_fast} {
    foreach delay {max min} {
      set path_end [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] 0]
      if {$path_end == ""} {
        utl::error FLW 975 "ECO: scene $scene has no $delay path."
      }
      set slack [get_property $path_end slack]
      utl::info FLW 976 [format "ECO %s: scene %-10s %s slack %8.2f ps at %s" $stage $scene $delay $slack \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
}

# Hold is repaired to the flow's margin in both modes. Ends that already meet it are left alone:
# padding them too resized 774 cells and added 888 buffers on a design that met timing.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_ends [failing_ends max 0]
set hold_ends [failing_ends min $hold_margin]
utl::info FLW 970 "ECO: [llength $setup_ends] setup ends fail and [llength $hold_ends] hold ends are under $hold_margin ps with extracted parasitics."
report_scenes before

if {[llength $setup_ends] == 0 && [llength $hold_ends] == 0} {
  utl::info FLW 971 "ECO: nothing to repair, the routed database is written unchanged."
  orfs_write_db $eco_dir/6_1_fill.odb
  write_sdc -mode func -no_timestamp $eco_dir/6_1_fill.sdc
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
if {[llength $setup_ends] > 0} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -verbose
}
if {[llength $hold_ends] > 0} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -verbose
}

# Hold repair can leave a few ends behind (RSZ-0064). Each gets one delay cell in front of it.
set delay_cell [get_lib_cells */HB2xp67_ASAP7_75t_R]
set count 0
foreach pin [failing_ends min 0] {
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

# TIMING AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $eco_dir/eco_after.spef
write_spef $spef
read_parasitics $spef $spef
report_scenes after
set setup_left [llength [failing_ends max 0]]
set hold_left [llength [failing_ends min 0]]
set margin_left [llength [failing_ends min $hold_margin]]
utl::info FLW 977 "ECO: after routing, $setup_left setup and $hold_left hold ends fail, and $margin_left hold ends are under $hold_margin ps."

orfs_write_db $eco_dir/6_1_fill.odb
write_sdc -mode func -no_timestamp $eco_dir/6_1_fill.sdc
