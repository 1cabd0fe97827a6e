set block [ord::get_db_block]

# SRAM CLOCK PINS
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  [[$block findInst $inst_name] findITerm $pin_name] connect [$block findNet $net_name]
}
utl::info FLW 953 "[llength $::sram_clock_pins] SRAM clock pins joined to their wrapper gates."

# CONSTRAINTS AGAINST THE TREE
# Port delays count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CFG_CLK TREE AGAINST CORE_CLK
# Scan shift and capture clock both domains from one tester source, and the cfg_clk tree is much
# shorter than the core_clk tree, so cfg_clk to core_clk paths missed hold by up to 107 ps in
# shift. Buffers at the cfg_clk root delay its tree until its mean arrival at the slow corner is
# within 20 ps of core_clk's, without passing it: balanced exactly at the slow corner, the fast
# corner then missed hold by 5 ps the other way. The port budgets follow, because they count
# from the mean arrival.
set root_buffer [get_lib_cells */BUFx4f_ASAP7_75t_L]
set root_pin [$block findBTerm cfg_clk]
set root_box [[lindex [$root_pin getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set root_x [expr {double([$root_box xMin] + [$root_box xMax]) / 2 / $dbu}]
set root_y [expr {double([$root_box yMax]) / $dbu + 2.0}]
set root_count 0
while {1} {
  set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival cfg_clk slow]}]
  utl::info FLW 955 [format "cfg_clk mean arrival %.1f ps before core_clk's, %d root buffers." $gap $root_count]
  if {$gap < 20.0} {
    break
  }
  if {$root_count == 24} {
    utl::error FLW 956 "24 root buffers leave cfg_clk [format %.1f $gap] ps ahead of core_clk."
  }
  insert_buffer -buffer_cell $root_buffer -net [get_nets cfg_clk] -location [list $root_x $root_y] \
    -buffer_name cfg_clk_root -net_name cfg_clk_root
  incr root_count
  estimate_parasitics -placement
}
if {$root_count > 0} {
  read_sdc $::env(FLOW_CONSTRAINTS)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR AT BOTH CORNERS
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
