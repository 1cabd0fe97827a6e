# One round of the LVT gate choice: the tree stage of the flow up to its post-tree hook, on the
# placement output, with the gates of SRAM2_LVT_GATES swapped in first.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PRE_CTS_TCL)
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_ARGS)
estimate_parasitics -placement
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
source $::env(POST_CTS_TCL)

if {[info exists ::env(TREE_REPORT_FILE)] && $::env(TREE_REPORT_FILE) ne ""} {
  set ::env(TREE_REPORT_DB) loaded
  set ::env(TREE_REPORT_CORNER) slow
  source [file join [file dirname [info script]] clock_tree_report.tcl]
}
