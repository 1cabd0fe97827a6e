set corner $::env(VIEW_CORNER)
set run $::env(VIEW_CHECK_RUN)
set view_dir $::env(VIEW_DIR)
set view_name $corner
if {[info exists ::env(VIEW_NAME)]} {
  set view_name $::env(VIEW_NAME)
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

if {$run eq "views"} {
  # TOP WITH THE VIEWS
  read_lef $view_dir/feq.lef
  read_liberty $::env(VIEW_MODEL)
  read_verilog $::env(VIEW_CHECK_TOP)
  link_design feq_top

  set master [[ord::get_db] findMaster feq]
  set lef_pins [lsort [lmap term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    $term getName
  }]]
  set lib_pins [lsort [lmap port [get_lib_pins */feq/*] { get_name $port }]]
  if {$lef_pins ne $lib_pins} {
    utl::error FLW 983 "The abstract's [llength $lef_pins] signal pins and the model's [llength $lib_pins] ports differ."
  }

  # BLOCK CLOCK PINS
  # The views are characterized with the edge at the block's clock pins at once and with no slope,
  # so each pin is the root of a clock of its own. These clocks are made before the block's
  # constraints are read, so that the uncertainty given to all clocks reaches them, and take the
  # periods of the port clocks afterwards.
  set block_clocks {core_clk cfg_clk}
  foreach clock $block_clocks {
    create_clock -name feq_$clock -period 1 [get_pins u_feq/$clock]
  }
  read_sdc $::env(VIEW_CHECK_SDC)
  foreach clock $block_clocks {
    create_clock -name feq_$clock -period [get_property [get_clocks $clock] period] [get_pins u_feq/$clock]
  }
  set_propagated_clock [get_clocks feq_*]
  set_assigned_transition 0 [get_pins u_feq/*_clk]

  # The block's derates stay. The model's checks carry them already, which the cell-delay derate
  # does not reach, but its clock-to-output arcs were written without them.

  # BUDGET REFERENCE
  # The port clocks reach no register, so their latency moves only the port budgets. It is the
  # arrival at the block's reference register, late for a launch and early for a capture.
  set given {}
  set insertion [open $view_dir/feq_${view_name}_insertion.txt]
  foreach line [split [read $insertion] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign $line clock register early late
    set_clock_latency -min $early [get_clocks $clock]
    set_clock_latency -max $late [get_clocks $clock]
    lappend given $clock
  }
  close $insertion
  if {[lsort $given] ne [lsort $block_clocks]} {
    utl::error FLW 984 "The insertion file gives latencies for {$given}, not for {$block_clocks}."
  }
} else {
  # FLAT BLOCK
  read_verilog $view_dir/feq.v
  link_design feq
  read_spef $view_dir/feq_$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_CHECK_SDC)
  set_propagated_clock [all_clocks]

  # No register outside the block shares its clock tree, so the model has no credit for a path
  # common to a launch and the budgets' reference register. The block is timed without it too.
  if {$run eq "block"} {
    set sta_crpr_enabled 0
  }
}

# PORT GROUPS
# In the shift mode only the chains' ports carry paths.
set groups {
  fft_in   {input  fft_*}
  err_in   {input  {err_* slope_*}}
  ifft_out {output ifft_*}
  reg_in   {input  reg_*}
  reg_out  {output reg_*}
  scan_in  {input  scan_in*}
  scan_out {output scan_out*}
}
if {[info exists ::env(VIEW_CHECK_GROUPS)]} {
  set groups [dict filter $groups key {*}$::env(VIEW_CHECK_GROUPS)]
}

set out $::env(VIEW_CHECK_OUT)
set results [open $out.part w]
foreach {group spec} $groups {
  lassign $spec direction pattern
  set ports [get_ports $pattern -filter "direction == $direction"]
  set way [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {delay check} {max setup min hold} {
    set worst ""
    foreach end [find_timing_paths $way $ports -path_delay $delay -group_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set path "[get_full_name [get_property $end startpoint]]\t[get_full_name [get_property $end endpoint]]"
      }
    }
    if {$worst eq ""} {
      utl::error FLW 985 "No $check path at $group."
    }
    puts $results [format "slack\t%s\t%s\t%.2f\t%s" $group $check $worst $path]
  }
}

if {$run ne "views"} {
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    set pin [lindex [at_mean_arrival $name] end]
    puts $results [format "insertion\t%s\t%s\t%.3f\t%.3f" $name [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
close $results
file rename -force $out.part $out
