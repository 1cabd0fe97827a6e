set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set view_name $corner
if {[info exists ::env(VIEW_NAME)]} {
  set view_name $::env(VIEW_NAME)
}

# DESIGN AT ONE CORNER
# Each corner has a session of its own: with several loaded, the fast model took the slow
# clock-to-output, which hides hold at the top.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The shift mode's views read the corner's SPEF that the functional session wrote.
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $view_dir/feq_$corner.spef
  read_spef $view_dir/feq_$corner.spef
}

# INSERTION DELAY
# The port budgets count from the register nearest the mean clock arrival, late for a launch and
# early for a capture. The chip needs both as seen from the clock pin, which here has no driver,
# as at the pin of the timing model.
set insertion [open $view_dir/feq_${view_name}_insertion.txt w]
puts $insertion "# clock register early_ps late_ps mean_ps"
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set reference [at_mean_arrival $name]
  if {[llength $reference] != 4} {
    utl::error FLW 982 "No reference register for $name."
  }
  set pin [lindex $reference end]
  puts $insertion [format "%s %s %.3f %.3f %.3f" $name [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [mean_clock_arrival $name]]
}
close $insertion

# TIMING MODEL
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name feq_$view_name $view_dir/feq_$view_name.lib
