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
