# INPUTS
foreach name {SRAM_CHECK_LIBS SRAM_CHECK_SPEF SRAM_CHECK_SDC SRAM_CHECK_CORNER SRAM_CHECK_MODE SRAM_CHECK_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "sram_check_report: $name is not set."
  }
}
if {[info exists ::env(SRAM_CHECK_DB)]} {
  set design $::env(SRAM_CHECK_DB)
} elseif {[info exists ::env(SRAM_CHECK_DEF)]} {
  set design $::env(SRAM_CHECK_DEF)
} else {
  error "sram_check_report: neither SRAM_CHECK_DB nor SRAM_CHECK_DEF is set."
}
set spef $::env(SRAM_CHECK_SPEF)
foreach file [concat $::env(SRAM_CHECK_LIBS) [list $design $spef $::env(SRAM_CHECK_SDC)]] {
  if {![file readable $file] || [file size $file] == 0} {
    error "sram_check_report: $file is missing or empty."
  }
}
set checks {setup hold}
if {[info exists ::env(SRAM_CHECK_CHECKS)]} {
  set checks $::env(SRAM_CHECK_CHECKS)
}

# LIBRARIES AND DESIGN
suppress_message STA 1212
foreach lib $::env(SRAM_CHECK_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(SRAM_CHECK_DB)]} {
  read_db $design
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $design
}

# PARASITICS AND CONSTRAINTS
# The SPEF is read before the SDC, whose port budgets count from the tree's mean arrival, and
# again after it, as sign-off does. A net reduced while the budgets ask for arrivals is not
# reduced again for the SDC's later set_load.
read_spef $spef
set ::env(SIGNOFF_ROLE) $::env(SRAM_CHECK_CORNER)
set ::clock_tree_built 1
source $::env(SRAM_CHECK_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# REGISTER FILE PINS
set macro_cells [get_lib_cells */fakeregfile_*]
set macros [get_cells -filter "ref_name =~ fakeregfile_*" *]
if {[llength $macros] == 0} {
  error "sram_check_report: the design has no register file."
}
set macro_pins [get_pins -of_objects $macros -filter "direction == input"]

set delay_of {setup max hold min}

# Each end's worst slack, with its startpoint: {pin {slack start}}.
proc check_ends {check pins} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay [dict get $::delay_of $check] -to $pins \
                      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [get_property $path_end endpoint]]
    if {![dict exists $ends $pin]} {
      dict set ends $pin [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]]]
    }
  }
  return $ends
}

proc worst_end {ends} {
  set worst ""
  dict for {pin found} $ends {
    if {$worst eq "" || [lindex $found 0] < [lindex $worst 1]} {
      set worst [list $pin {*}$found]
    }
  }
  return $worst
}

proc path_text {check args} {
  sta::redirect_string_begin
  report_checks -path_delay [dict get $::delay_of $check] {*}$args -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 3
  return [sta::redirect_string_end]
}

proc check_time {text} {
  if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library (setup|hold) time} $text -> value]} {
    error "sram_check_report: no library check time in the path report."
  }
  return [expr {abs($value)}]
}

# The register-file write data that release 1.1 reads closest to its setup check.
set watched_from {u_regs.host_unit[0]$_DFF_P_}
set watched_to {u_tap_b1_x.u_sram.u_macro/wdata_in*}
if {[info exists ::env(SRAM_CHECK_FROM)]} {
  set watched_from $::env(SRAM_CHECK_FROM)
}
if {[info exists ::env(SRAM_CHECK_TO)]} {
  set watched_to $::env(SRAM_CHECK_TO)
}
set watched_start [get_cells $watched_from]
set watched_pins [get_pins $watched_to]

# TIMING
# The checks as the SDC leaves them, then with the register files' check derate back at 1.
foreach state {scaled unscaled} {
  if {$state eq "unscaled"} {
    set_timing_derate -early -cell_check 1.0 $macro_cells
    set_timing_derate -late -cell_check 1.0 $macro_cells
  }
  foreach check $checks {
    set ends [check_ends $check $macro_pins]
    if {[dict size $ends] == 0} {
      error "sram_check_report: no $check check at a register-file pin."
    }
    dict set found $state $check $ends
    if {$state eq "scaled"} {
      set worst_pin($check) [lindex [worst_end $ends] 0]
    }
    set text [path_text $check -to [get_pins $worst_pin($check)]]
    dict set reports $state $check $text
    dict set check_times $state $check [check_time $text]

    set path_end [lindex [find_timing_paths -path_delay [dict get $delay_of $check] -from $watched_start \
                            -to $watched_pins -sort_by_slack -group_path_count 1] 0]
    if {$path_end eq ""} {
      error "sram_check_report: no $check path from $watched_from to $watched_to."
    }
    dict set watched_ends $state $check [list [get_property $path_end slack] \
      [get_full_name [get_property $path_end endpoint]]]
    dict set watched_reports $state $check \
      [path_text $check -from $watched_start -to [get_property $path_end endpoint]]
  }
}

# REPORT
set out [open $::env(SRAM_CHECK_REPORT) w]
set label "$::env(SRAM_CHECK_MODE) $::env(SRAM_CHECK_CORNER)"
puts $out "Register-file checks, mode $::env(SRAM_CHECK_MODE), corner $::env(SRAM_CHECK_CORNER)"
puts $out "design $design"
puts $out "spef   $spef"
puts $out "sdc    $::env(SRAM_CHECK_SDC)"
puts $out "ends   [llength $macro_pins] input pins on [llength $macros] register files"
puts $out ""

puts $out "CHECK DERATE"
foreach check $checks {
  set plain [dict get $check_times unscaled $check]
  set scaled [dict get $check_times scaled $check]
  puts $out [format "%-5s at %s: library %s time %.3f ps unscaled, %.3f ps scaled, factor %.3f" \
    $check $worst_pin($check) $check $plain $scaled [expr {$scaled / $plain}]]
}
puts $out ""

puts $out "WORST"
foreach check $checks {
  foreach state {unscaled scaled} {
    lassign [worst_end [dict get $found $state $check]] pin slack start
    puts $out [format "worst %-5s %-8s %9.3f ps  %s  from %s  (%s)" $check $state $slack $pin $start $label]
  }
}
puts $out ""

foreach check $checks {
  puts $out "TEN WORST [string toupper $check] ENDS"
  puts $out [format "%-48s %-44s %10s %10s %8s" end start unscaled scaled change]
  set scaled_ends [dict get $found scaled $check]
  set plain_ends [dict get $found unscaled $check]
  set ranked [lsort -real -index 1 [lmap pin [dict keys $scaled_ends] { list $pin [lindex [dict get $scaled_ends $pin] 0] }]]
  foreach entry [lrange $ranked 0 9] {
    lassign $entry pin slack
    set start [lindex [dict get $scaled_ends $pin] 1]
    set plain [lindex [dict get $plain_ends $pin] 0]
    puts $out [format "%-48s %-44s %10.3f %10.3f %8.3f" $pin $start $plain $slack [expr {$slack - $plain}]]
  }
  puts $out ""
}

puts $out "WATCHED PATH"
foreach check $checks {
  foreach state {unscaled scaled} {
    lassign [dict get $watched_ends $state $check] slack pin
    puts $out [format "watched %-5s %-8s %9.3f ps  %s  from %s" $check $state $slack $pin $watched_from]
  }
}
puts $out ""

puts $out "PATH REPORTS"
foreach check $checks {
  foreach state {unscaled scaled} {
    puts $out "Worst $check end, $state checks"
    puts $out [dict get $reports $state $check]
  }
  foreach state {unscaled scaled} {
    puts $out "Watched path, $check, $state checks"
    puts $out [dict get $watched_reports $state $check]
  }
}
close $out
puts "sram_check_report: $::env(SRAM_CHECK_REPORT) written."
