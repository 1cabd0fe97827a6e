proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "idle_ratio: $name is not set"
    exit 1
  }
  return $::env($name)
}

set platform_dir [require PLATFORM_DIR]
set netlist [require POWER_NETLIST]
set top [require POWER_TOP]
set sdc [require POWER_SDC]
set activity [require POWER_ACTIVITY]
set scope [require POWER_SCOPE]
set report [require POWER_REPORT]
set min_annotated_pct 95.0

# LIBRARIES
# Every threshold voltage at TT, and the register files' single typical view. The kit's
# SIMPLE libraries draw warning 1212 for every cell with a timing group on an output.
suppress_msg 1212
set libraries {}
foreach vt {L R SL} {
  foreach group {AO_%sVT_TT_nldm_211120.lib.gz INVBUF_%sVT_TT_nldm_220122.lib.gz
                 OA_%sVT_TT_nldm_211120.lib.gz SEQ_%sVT_TT_nldm_220123.lib
                 SIMPLE_%sVT_TT_nldm_211120.lib.gz} {
    lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
lappend libraries $platform_dir/lib/NLDM/fakeregfile_64x64.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib
foreach library $libraries {
  if {![file exists $library]} {
    puts stderr "idle_ratio: missing Liberty $library"
    exit 1
  }
  read_liberty $library
}

# DESIGN
read_verilog $netlist
link_design $top
set ::SIGNOFF_ROLE typical    ;# register-file derates of the typical corner
read_sdc $sdc
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "parasitics: $::env(POWER_SPEF)"
} else {
  puts "parasitics: none, pin capacitance only"
}

# ACTIVITY
# The simulator's SAIF holds the nets of the design, while the power engine takes the
# activity of pins. Ports come from read_saif, and every pin on a net gets its net's toggle
# density and duty.
read_saif -scope $scope $activity

set handle [open $activity]
set depth 0
set path {}
set opened {}
set duration 0
set timescale_s 0
set net_count 0
set missing_nets 0
set time_unit_s [sta::unit_scale time]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*\(DURATION\s+(\d+)\)} $line -> duration]} {
    continue
  }
  if {[regexp {^\s*\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)} $line -> value unit]} {
    set timescale_s [expr {$value * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
    continue
  }
  set plain [regsub -all {\\.} $line x]
  if {[regexp {^\s*\(INSTANCE\s+(\S+)} $line -> name]} {
    lappend path [regsub -all {\\(.)} $name {\1}]
    lappend opened $depth
  } elseif {[join $path /] eq $scope &&
            [regexp {^\s*\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TX\s+(\d+)\)\s+\(TC\s+(\d+)\)} $line -> name t0 t1 tx tc]} {
    if {$duration == 0 || $timescale_s == 0} {
      puts stderr "idle_ratio: net activity in $activity before its DURATION and TIMESCALE"
      exit 1
    }
    set net [get_nets -quiet [regsub -all {\\(.)} $name {\1}]]
    if {[llength $net] != 1} {
      incr missing_nets
    } else {
      set pins [get_pins -quiet -of_objects $net]
      if {[llength $pins] > 0} {
        set density [expr {$tc / ($duration * $timescale_s) * $time_unit_s}]
        set duty [expr {($t0 + $t1) > 0 ? double($t1) / ($t0 + $t1) : 0.0}]
        set_power_activity -pins $pins -density $density -duty $duty
      }
      incr net_count
    }
  }
  set depth [expr {$depth + [regexp -all {\(} $plain] - [regexp -all {\)} $plain]}]
  while {[llength $opened] > 0 && $depth <= [lindex $opened end]} {
    set path [lrange $path 0 end-1]
    set opened [lrange $opened 0 end-1]
  }
}
close $handle
puts [format "activity: %d nets of %s over %.1f ns, %d nets not in the netlist" \
  $net_count $scope [expr {$duration * $timescale_s * 1e9}] $missing_nets]
if {$net_count == 0} {
  puts stderr "idle_ratio: no net of $scope in $activity"
  exit 1
}
if {[info exists ::env(POWER_WINDOW_NS)] && $::env(POWER_WINDOW_NS) ne ""} {
  set window_ns $::env(POWER_WINDOW_NS)
  set measured_ns [expr {$duration * $timescale_s * 1e9}]
  if {abs($measured_ns - $window_ns) > 0.01 * $window_ns} {
    puts stderr "idle_ratio: $activity covers $measured_ns ns, the window is $window_ns ns"
    exit 1
  }
}

# Fewer annotated pins would leave the power to default activities.
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set annotated 0
set unannotated -1
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*unannotated\s+(\d+)\s*$} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {^\s*([a-z]+)\s+(\d+)\s*$} $line -> kind count]} {
    incr annotated $count
  }
}
if {$annotated == 0 || $unannotated < 0} {
  puts stderr "idle_ratio: no activity was annotated from $activity"
  exit 1
}
set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "annotated pins %d of %d (%.1f%%)" $annotated [expr {$annotated + $unannotated}] $annotated_pct]
if {$annotated_pct < $min_annotated_pct} {
  puts stderr "idle_ratio: only [format %.1f $annotated_pct]% of pins have activity from $activity"
  exit 1
}

# POWER
report_power -digits 4 > $report
set handle [open $report]
set text [read $handle]
close $handle
puts $text

foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^\\s*$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage sum]} {
    puts stderr "idle_ratio: no $group row in $report"
    exit 1
  }
  set power($group) $sum
}
set std_cell_w [expr {$power(Total) - $power(Macro) - $power(Pad)}]
puts [format "power_std_cell_mw %.6f" [expr {1000.0 * $std_cell_w}]]
puts [format "power_macro_mw %.6f" [expr {1000.0 * $power(Macro)}]]
