source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] metal_eco_changes.tcl]
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_RESULTS_DIR)
file mkdir $eco_dir
set report [open $eco_dir/metal_eco.rpt w]

proc um {value} {
  return [format "%.2f" [expr {double($value) / $::dbu}]]
}

# MODES
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_CONSTRAINTS)
read_sdc -mode shift $::env(ECO_SHIFT_CONSTRAINTS)
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# PARASITICS
# The base is timed from sign-off's own extraction of it, as in the grade's ECO round.
set signoff_parasitics $::env(ECO_SIGNOFF_PARASITICS)
foreach corner {SS FF} {
  if {![file exists $signoff_parasitics/$corner.spef]} {
    fail 800 "no sign-off parasitics at $signoff_parasitics/$corner.spef"
  }
}
read_spef -corner slow $signoff_parasitics/SS.spef
read_spef -corner fast $signoff_parasitics/FF.spef
read_spef -name routed_slow $signoff_parasitics/SS.spef
read_spef -name routed_fast $signoff_parasitics/FF.spef
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES) -spef routed_slow
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES) -spef routed_fast
set_mode func
set scenes {slow fast shift_slow shift_fast}
set hold_margin $::env(HOLD_SLACK_MARGIN)

# The worst end of each scene that is not a new end
set new_ends {}
proc report_scenes {stage} {
  foreach scene $::scenes {
    foreach delay {max min} {
      set worst ""
      foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 20 -endpoint_path_count 1] {
        if {![dict exists $::new_ends [get_full_name [get_property $path_end endpoint]]]} {
          set worst $path_end
          break
        }
      }
      if {$worst == ""} {
        fail 801 "scene $scene has no $delay path outside the new ends"
      }
      note 802 [format "%s: scene %-16s %s slack %8.2f ps at %s" $stage $scene $delay \
        [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
    }
  }
}

report_scenes "base, sign-off parasitics"

# PLAN
set plan_flops {}
set plan_gates {}
set plan_moves {}
set plan_revision {}
set plan_base {}
set file [open $::env(ECO_PLAN)]
set plan_text [read $file]
close $file
file copy -force $::env(ECO_PLAN) $eco_dir/metal_eco_plan.txt

proc pin_fields {fields} {
  set pins {}
  foreach field $fields {
    if {![regexp {^([A-Za-z0-9]+)=(\S+)$} $field -> pin value]} {
      fail 803 "plan field $field is not PIN=NET"
    }
    dict set pins $pin $value
  }
  return $pins
}

foreach line [split $plan_text "\n"] {
  if {[string trim $line] == ""} {
    continue
  }
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    flop {
      dict set plan_flops [lindex $fields 1] [pin_fields [lrange $fields 2 end]]
    }
    gate {
      set pins [pin_fields [lrange $fields 3 end]]
      set same {}
      if {[dict exists $pins same]} {
        set same [split [dict get $pins same] ","]
        dict unset pins same
      }
      lappend plan_gates [list [lindex $fields 1] [lindex $fields 2] $pins $same]
    }
    move {
      lappend plan_moves [lrange $fields 1 2]
    }
    revision {
      lappend plan_revision [lrange $fields 1 3]
    }
    base {
      if {![regexp {driver=(\S+)} $line -> driver] || ![regexp {inputs=(\S+)} $line -> inputs]
          || ![regexp {loads=(\S+)} $line -> loads]} {
        fail 804 "plan line not understood: $line"
      }
      dict set plan_base [lindex $fields 1] [list $driver [expr {$loads == "-" ? {} : [split $loads ","]}] \
        [expr {$inputs == "-" ? {} : [split $inputs ","]}]]
    }
    default {
      fail 804 "plan line not understood: $line"
    }
  }
}
if {[dict size $plan_flops] == 0 && [llength $plan_gates] == 0 && [llength $plan_revision] == 0} {
  fail 805 "the plan $::env(ECO_PLAN) holds nothing to do"
}
set gate_types {}
foreach gate $plan_gates {
  dict incr gate_types [lindex $gate 1]
}
note 806 "plan: [dict size $plan_flops] flops, [llength $plan_gates] gates ([join [lmap {type count} $gate_types {list $count $type}] {, }]), [llength $plan_moves] moves, [llength $plan_revision] revision bits"

# START STATE
# Every instance and wire, to compare at the end.
set start_state [layout_state $block]
note 807 "start: [dict size [dict get $start_state insts]] instances, [dict size [dict get $start_state wires]] routed nets, [llength [dict get $start_state top]] shapes on M8 and M9"

# DATABASE NAMES
# Names that synthesis escaped keep a backslash before each bracket in the database.
proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst == "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9]+(_[A-Z0-9]+)*_$} [$inst getName] -> register]} {
    dict set flops [string map {\\ ""} $register] $inst
  }
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    return [inst_xy [$iterm getInst]]
  }
  return [list $x $y]
}

proc bterm_xy {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Points may carry a weight as a third value.
proc centre {points} {
  set sum_x 0.0
  set sum_y 0.0
  set total 0.0
  foreach point $points {
    set pull [expr {[llength $point] > 2 ? [lindex $point 2] : 1}]
    set sum_x [expr {$sum_x + $pull * [lindex $point 0]}]
    set sum_y [expr {$sum_y + $pull * [lindex $point 1]}]
    set total [expr {$total + $pull}]
  }
  return [list [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}]]
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [iterm_xy $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    return [bterm_xy $bterm]
  }
  fail 808 "net [$net getName] has no driver"
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [iterm_xy $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend points [bterm_xy $bterm]
  }
  return $points
}

proc nearest_point {net point} {
  set best ""
  foreach candidate [net_points $net] {
    if {$best == "" || [distance $candidate $point] < [distance $best $point]} {
      set best $candidate
    }
  }
  return $best
}

proc is_buffer {inst} {
  return [regexp {^(BUFx|HB[0-9]xp)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^INVx} [[$inst getMaster] getName]]
}

# The net behind a chain of buffers and of inverter pairs, which repair adds as buffers, and the
# nets that a net's buffers drive.
proc root_net {net} {
  while 1 {
    set driver [driver_inst $net]
    if {$driver == "NULL"} {
      return $net
    }
    if {[is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {![is_inverter $driver]} {
      return $net
    }
    set before [driver_inst [[$driver findITerm A] getNet]]
    if {$before == "NULL" || ![is_inverter $before]} {
      return $net
    }
    set net [[$before findITerm A] getNet]
  }
}

proc buffered_nets {net} {
  set nets [list $net]
  set index 0
  while {$index < [llength $nets]} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output != "NULL"} {
          lappend nets $output
        }
      }
    }
    incr index
  }
  return $nets
}

# BASE NETS
# A net that synthesis named is looked up by name, and taken if its driver is the base's, on the
# base's input nets. Where the layout renamed or removed it, its base driver's output is taken,
# or else the one net behind buffers that every surviving base load is on. The driver is checked
# because repair can leave a name on the far side of an inverter pair that it adds: on one 1.3
# candidate u_regs.adapt_copy[1] named the complement of the register's value.
set resolved {}

proc same_driver {net name} {
  lassign [dict get $::plan_base $name] driver loads inputs
  if {[string match port:* $driver]} {
    return [expr {[llength [$net getBTerms]] > 0}]
  }
  set inst [driver_inst $net]
  if {$inst == "NULL" || [string map {\\ ""} [$inst getName]] != [lindex [split $driver /] 0]} {
    return 0
  }
  foreach input $inputs {
    regexp {^([^:]+):(.+)$} $input -> pin input_name
    set expected [$::block findNet $input_name]
    set iterm [$inst findITerm $pin]
    if {$expected == "NULL" || $iterm == "NULL" || [$iterm getNet] == "NULL"} {
      continue
    }
    if {[root_net [$iterm getNet]] != [root_net $expected]} {
      return 0
    }
  }
  return 1
}

proc base_net {name} {
  if {[dict exists $::resolved $name]} {
    return [dict get $::resolved $name]
  }
  if {![dict exists $::plan_base $name]} {
    fail 809 "the plan gives no driver or loads for base net $name"
  }
  set net [$::block findNet $name]
  set moved 0
  if {$net != "NULL" && ([driver_inst $net] != "NULL" || [llength [$net getBTerms]] > 0)} {
    if {[same_driver $net $name]} {
      dict set ::resolved $name $net
      return $net
    }
    set moved 1
    note 860 "base net $name is in the layout, but not driven as in the base netlist; it is taken from its loads"
  }
  lassign [dict get $::plan_base $name] driver loads
  if {!$moved && [regexp {^(.+)/([A-Za-z0-9]+)$} $driver -> inst_name pin] && ![string match port:* $driver]} {
    set inst [find_inst $inst_name]
    if {$inst != "NULL" && [$inst findITerm $pin] != "NULL" && [[$inst findITerm $pin] getNet] != "NULL"} {
      set net [[$inst findITerm $pin] getNet]
      note 810 "base net $name is [$net getName] in the layout, the output of its driver $inst_name"
      dict set ::resolved $name $net
      return $net
    }
  }
  set roots {}
  set seen {}
  foreach load $loads {
    if {![regexp {^(.+)/([A-Za-z0-9]+)$} $load -> inst_name pin] || [string match port:* $load]} {
      continue
    }
    set inst [find_inst $inst_name]
    if {$inst == "NULL" || [$inst findITerm $pin] == "NULL" || [[$inst findITerm $pin] getNet] == "NULL"} {
      continue
    }
    set root [root_net [[$inst findITerm $pin] getNet]]
    dict set roots [$root getName] $root
    lappend seen $load
  }
  if {[dict size $roots] != 1} {
    fail 811 "base net $name: its driver cannot be taken, and its [llength $seen] surviving loads sit on [dict size $roots] nets ([dict keys $roots])"
  }
  set net [lindex [dict values $roots] 0]
  note 812 "base net $name: its surviving loads [join $seen {, }] are on [$net getName], taken for it"
  dict set ::resolved $name $net
  return $net
}

proc flop_net {reference} {
  if {![regexp {^(.+)/([A-Za-z0-9]+)$} $reference -> register pin]} {
    fail 813 "flop reference $reference is not REGISTER/PIN"
  }
  if {![dict exists $::flops $register]} {
    fail 814 "no flop of register $register in the layout"
  }
  set iterm [[dict get $::flops $register] findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    fail 815 "flop of register $register has no net on $pin"
  }
  return [$iterm getNet]
}

# The net that a plan reference stands for, once the new nets exist.
set new_nets {}
proc net_of {reference} {
  if {[regexp {^net:(.+)$} $reference -> name]} {
    return [base_net $name]
  }
  if {[regexp {^flop:(.+)$} $reference -> name]} {
    return [flop_net $name]
  }
  if {[regexp {^new:(.+)$} $reference -> name]} {
    if {![dict exists $::new_nets $name]} {
      fail 816 "new net $name is used before it is made"
    }
    return [dict get $::new_nets $name]
  }
  fail 817 "plan reference $reference not understood"
}

proc is_base {reference} {
  return [regexp {^(net|flop):} $reference]
}

# SPARES
set spare_kinds {
  inv INVx1 nand2 NAND2x1 nor2 NOR2x1 ao21 AO21x1 aoi22 AOI22x1 oai22 OAI22x1
  xor2 XOR2x2 xnor2 XNOR2x2 buf BUFx2 hold HB1xp67 flop0 SDFHx1 flop1 SDFHx1
}
set kind_of_type {}
foreach {kind type} $spare_kinds {
  dict set kind_of_type $type $kind
}

# A spare is free while every input is on its cluster's tie net and its output is open. A spare
# flop is free while its D is on that net; its QN stays in the scan chain.
set free {}
set spare_count {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_([a-z0-9]+)$} [$inst getName] -> cluster kind] || ![dict exists $spare_kinds $kind]} {
    continue
  }
  set type [dict get $spare_kinds $kind]
  if {![string match ${type}_* [[$inst getMaster] getName]]} {
    fail 818 "spare [$inst getName] is a [[$inst getMaster] getName], not a $type"
  }
  dict incr spare_count $type
  set low "spare_${cluster}_low"
  set open 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$type == "SDFHx1"} {
      if {$pin == "D" && [$net getName] != $low} {
        set open 0
      }
    } elseif {[$iterm isInputSignal] && [$net getName] != $low} {
      set open 0
    } elseif {[$iterm isOutputSignal]} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free $type $inst
  }
}
dict for {type count} $spare_count {
  set free_count [expr {[dict exists $free $type] ? [llength [dict get $free $type]] : 0}]
  note 819 "spares $type: $count placed, $free_count free"
}

proc take_spare {type point} {
  if {![dict exists $::free $type] || [llength [dict get $::free $type]] == 0} {
    fail 820 "no free spare $type is left"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $::free $type] {
    set spare_distance [distance [inst_xy $inst] $point]
    if {$best == "" || $spare_distance < $best_distance} {
      set best $inst
      set best_distance $spare_distance
    }
  }
  dict set ::free $type [lsearch -all -inline -not -exact [dict get $::free $type] $best]
  return $best
}

# The spare flops hang on leaves of the ungated core clock; each one taken is checked.
proc on_core_clock {net} {
  while 1 {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] == "core_clk"}]
    }
    set driver [driver_inst $net]
    if {$driver == "NULL" || ![regexp {^(BUF|INV|CKINV|CKBUF)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

# ELEMENTS
# Each new flop and gate with its pins. Net users tell which elements share each new net.
set elements {}
set element_type {}
set output_pin {}
dict for {register pins} $plan_flops {
  if {[dict get $pins CLK] != "net:core_clk"} {
    fail 821 "new flop $register is not on core_clk"
  }
  dict set elements $register [dict filter $pins key D QN]
  dict set element_type $register SDFHx1
  dict set output_pin $register QN
}
set gate_order {}
set same_as {}
foreach gate $plan_gates {
  lassign $gate name type pins same
  if {![dict exists $kind_of_type $type]} {
    fail 822 "plan gate $name is $type, a type that no spare cell has"
  }
  dict set elements $name $pins
  dict set element_type $name $type
  dict set output_pin $name Y
  dict set same_as $name $same
  lappend gate_order $name
}

set net_users {}
dict for {name pins} $elements {
  dict for {pin reference} $pins {
    if {[string match new:* $reference]} {
      dict lappend net_users $reference [list $name $pin]
    }
  }
}

# Loads that a move hands to a new net, as points.
set move_loads {}
foreach move $plan_moves {
  lassign $move from to
  set points {}
  foreach net [buffered_nets [net_of $from]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
        lappend points [iterm_xy $iterm]
      }
    }
  }
  dict set move_loads $to $points
}

# REUSE
# An inverter of a base net that the layout still has on the same net gives its output in place
# of a spare. Only one with slack to spare is taken: such an inverter may drive many loads, and
# on the overflow flags it read 48 ps with a 91 ps slew at SS, where a spare of its own adds
# about 15. A spare of its own loads the flag itself, though, and the U6 word is timed through
# the flag: on trial metal1-trial-2 a spare 13 um from b0_x's overflow_u5[3] took 22 ps from
# tap_u6[49] (+12.3 to -10.1 ps), while the layout's inverter on that flag had 43.8 ps.
set reuse_slack 30

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    }
  }
  return [get_ports [[lindex [$net getBTerms] 0] getName]]
}

# Setup slack through a net's driver at SS before the edit
proc setup_slack {net} {
  set path_end [lindex [find_timing_paths -through [driver_pin $net] -path_delay max -scenes slow -group_path_count 1] 0]
  if {$path_end == ""} {
    return ""
  }
  return [get_property $path_end slack]
}

set reused {}

# Where the layout drives a base net from an inverter, the inverter's input already holds the
# value that an inverter of the net would give, and earlier.
foreach name $gate_order {
  if {[dict get $element_type $name] != "INVx1" || ![is_base [dict get $elements $name A]]} {
    continue
  }
  set input [dict get $elements $name A]
  set net [root_net [net_of $input]]
  set driver [driver_inst $net]
  if {$driver == "NULL" || ![regexp {^INV} [[$driver getMaster] getName]]} {
    continue
  }
  set before [[$driver findITerm A] getNet]
  if {$before == "NULL" || [driver_inst $before] == "NULL"} {
    continue
  }
  dict set reused $name $before
  dict set new_nets [string range [dict get $elements $name Y] 4 end] $before
  note 854 "gate $name (INVx1 of $input) is the input of the layout's [[$driver getMaster] getName] [$driver getName], [$before getName], which is used"
}

foreach name $gate_order {
  set same [dict get $same_as $name]
  if {$same == "" || [dict exists $reused $name]} {
    continue
  }
  set input [root_net [net_of [dict get $elements $name A]]]
  set why "the layout has none of its inverters [join $same {, }] on [$input getName]"
  foreach reference $same {
    set base_name [string range $reference 4 end]
    set net [$block findNet $base_name]
    if {$net == "NULL"} {
      continue
    }
    set driver [driver_inst $net]
    if {$driver == "NULL" || ![regexp {^INV} [[$driver getMaster] getName]]} {
      continue
    }
    set driver_input [[$driver findITerm A] getNet]
    if {$driver_input == "NULL" || [root_net $driver_input] != $input} {
      continue
    }
    set why ""
    set slack [setup_slack $net]
    if {$slack != "" && $slack < $reuse_slack} {
      note 851 [format "gate %s takes a spare: the layout's %s on %s has %.2f ps of setup slack" $name [$driver getName] [$driver_input getName] $slack]
      break
    }
    dict set reused $name $net
    dict set new_nets [string range [dict get $elements $name Y] 4 end] $net
    note 823 "gate $name (INVx1 of [dict get $elements $name A]) is the layout's [[$driver getMaster] getName] [$driver getName] on [$driver_input getName], whose output [$net getName] is used"
    break
  }
  if {$why == ""} {
    continue
  }

  # Any other inverter that the layout has on the net serves as well.
  set best ""
  foreach net [buffered_nets [net_of [dict get $elements $name A]]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_inverter $inst] || [string match spare_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set slack [setup_slack $output]
      if {$output != "NULL" && $slack != "" && $slack >= $reuse_slack && ($best == "" || $slack > [lindex $best 1])} {
        set best [list $inst $slack]
      }
    }
  }
  if {$best == ""} {
    note 861 "gate $name takes a spare: $why, nor another with $reuse_slack ps of setup slack"
    continue
  }
  set inst [lindex $best 0]
  set net [[$inst findITerm Y] getNet]
  dict set reused $name $net
  dict set new_nets [string range [dict get $elements $name Y] 4 end] $net
  note 823 "gate $name (INVx1 of [dict get $elements $name A]) is the layout's [[$inst getMaster] getName] [$inst getName] on [[[$inst findITerm A] getNet] getName], whose output [$net getName] is used"
}

# PLACES
# Every new cell settles at the centre of what it connects: a base net at its pin nearest to the
# cell (its buffered copies included), another new cell where that one stands, and the loads that
# a move hands over.
set reused_nets {}
dict for {name net} $reused {
  dict set reused_nets [dict get $elements $name Y] $net
}

set base_points {}
proc anchor {reference point} {
  if {[dict exists $::reused_nets $reference]} {
    set net [dict get $::reused_nets $reference]
  } else {
    set net [net_of $reference]
  }
  set name [$net getName]
  if {![dict exists $::base_points $name]} {
    set points {}
    foreach buffered [buffered_nets $net] {
      lappend points {*}[net_points $buffered]
    }
    dict set ::base_points $name $points
  }
  set best ""
  foreach candidate [dict get $::base_points $name] {
    if {$best == "" || [distance $candidate $point] < [distance $best $point]} {
      set best $candidate
    }
  }
  return $best
}

proc is_fixed {reference} {
  return [expr {[is_base $reference] || [dict exists $::reused_nets $reference]}]
}

# WEIGHTS
# A late signal pulls harder, so that the cells on a path that starts late stay close together
# and the long wires carry the early ones. A base net weighs by the setup slack through its
# driver before the edit, a new net as its latest input, and a new flop's output counts once.
proc slack_weight {net} {
  set slack [setup_slack $net]
  if {$slack == ""} {
    return 1
  }
  return [expr {max(1.0, min(8.0, 1 + (150 - $slack) / 20.0))}]
}

set weight {}
dict for {name pins} $elements {
  dict for {pin reference} $pins {
    if {[is_base $reference] && ![dict exists $weight $reference]} {
      dict set weight $reference [slack_weight [net_of $reference]]
    }
  }
}
dict for {reference net} $reused_nets {
  dict set weight $reference [slack_weight $net]
}
dict for {register pins} $plan_flops {
  dict set weight [dict get $pins QN] 1.0
}
foreach name $gate_order {
  set output [dict get $elements $name Y]
  if {[dict exists $weight $output]} {
    continue
  }
  set latest 1.0
  dict for {pin reference} [dict get $elements $name] {
    if {$pin != "Y" && [dict exists $weight $reference]} {
      set latest [expr {max($latest, [dict get $weight $reference])}]
    }
  }
  dict set weight $output $latest
}

# Points with their weights, the cube of the net's weight, so that a late path outweighs the
# early pins around it.
proc neighbour_points {name point positions} {
  set points {}
  dict for {pin reference} [dict get $::elements $name] {
    set pull [expr {[dict get $::weight $reference] ** 3}]
    if {[is_fixed $reference]} {
      lappend points [list {*}[anchor $reference $point] $pull]
      continue
    }
    foreach user [dict get $::net_users $reference] {
      set other [lindex $user 0]
      if {$other != $name && [dict exists $positions $other]} {
        lappend points [list {*}[dict get $positions $other] $pull]
      }
    }
    if {$pin == [dict get $::output_pin $name] && [dict exists $::move_loads $reference]} {
      foreach load [dict get $::move_loads $reference] {
        lappend points [list {*}$load $pull]
      }
    }
  }
  return $points
}

set die [$block getDieArea]
set die_centre [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]

# Cells with base pins start at their centre and the rest next to placed neighbours; each cell
# then moves in turn until none moves by more than a tenth of a micron.
set estimate {}
set waiting {}
dict for {name pins} $elements {
  if {[dict exists $reused $name]} {
    continue
  }
  set points {}
  foreach reference [dict values $pins] {
    if {[is_fixed $reference]} {
      lappend points [anchor $reference $die_centre]
    }
  }
  if {[llength $points] > 0} {
    dict set estimate $name [centre $points]
  } else {
    lappend waiting $name
  }
}
while {[llength $waiting] > 0} {
  set still {}
  foreach name $waiting {
    set points [neighbour_points $name $die_centre $estimate]
    if {[llength $points] > 0} {
      dict set estimate $name [centre $points]
    } else {
      lappend still $name
    }
  }
  if {[llength $still] == [llength $waiting]} {
    foreach name $still {
      dict set estimate $name $die_centre
    }
    break
  }
  set waiting $still
}
for {set pass 0} {$pass < 300} {incr pass} {
  set largest 0
  dict for {name point} $estimate {
    set next [centre [neighbour_points $name $point $estimate]]
    set largest [expr {max($largest, [distance $next $point])}]
    dict set estimate $name $next
  }
  if {$largest < $dbu / 10} {
    break
  }
}
note 852 "new cells settled after [expr {$pass + 1}] passes"

dict for {name point} $estimate {
  set output [dict get $elements $name [dict get $output_pin $name]]
  note 850 [format "settled place of %s: %s %s, weight %.1f" $name [um [lindex $point 0]] [um [lindex $point 1]] [dict get $weight $output]]
}

# BINDING
# A new flop takes the free spare flop nearest its settled place, the centre of its D cone's base
# pins and of its loads. Gates follow, the latest paths first and from the inputs among equals,
# each to the nearest free spare of its type to the centre of the pins that it connects: bound
# cells where they are, base nets at their nearest pin, and cells still to bind at their settled
# place. The late gates go first because the spare inverters near a tap unit are too few for all.
set bound {}
set binding_order {}
set places $estimate
dict for {register pins} $plan_flops {
  set spare [take_spare SDFHx1 [dict get $estimate $register]]
  if {![on_core_clock [[$spare findITerm CLK] getNet]]} {
    fail 824 "spare flop [$spare getName] is not on the ungated core clock"
  }
  dict set bound $register $spare
  dict set places $register [inst_xy $spare]
  lappend binding_order $register
}

set ranked [lmap name $gate_order {list [dict get $weight [dict get $elements $name Y]] $name}]
foreach entry [lsort -real -decreasing -index 0 $ranked] {
  set name [lindex $entry 1]
  if {[dict exists $reused $name]} {
    continue
  }
  set target [centre [neighbour_points $name [dict get $estimate $name] $places]]
  set spare [take_spare [dict get $element_type $name] $target]
  dict set bound $name $spare
  dict set places $name [inst_xy $spare]
  lappend binding_order $name
}

# REFINEMENT
# The greedy binding leaves the gates bound last with what is left. Each cell then moves to a free
# spare of its type, or swaps with a bound cell of its type, wherever that shortens its wires,
# each weighted as in the settling, until a pass changes nothing.
proc element_cost {name point} {
  set cost 0
  dict for {pin reference} [dict get $::elements $name] {
    set pull [expr {[dict get $::weight $reference] ** 3}]
    if {[is_fixed $reference]} {
      set cost [expr {$cost + $pull * [distance [anchor $reference $point] $point]}]
      continue
    }
    foreach user [dict get $::net_users $reference] {
      set other [lindex $user 0]
      if {$other != $name} {
        set cost [expr {$cost + $pull * [distance [dict get $::places $other] $point]}]
      }
    }
    if {$pin == [dict get $::output_pin $name] && [dict exists $::move_loads $reference]} {
      foreach load [dict get $::move_loads $reference] {
        set cost [expr {$cost + $pull * [distance $load $point]}]
      }
    }
  }
  return $cost
}

proc pair_cost {first second} {
  set cost [element_cost $first [dict get $::places $first]]
  if {$second != ""} {
    set cost [expr {$cost + [element_cost $second [dict get $::places $second]]}]
  }
  return $cost
}

set moves 0
for {set pass 0} {$pass < 10} {incr pass} {
  set changed 0
  foreach name $binding_order {
    set type [dict get $element_type $name]
    set spare [dict get $bound $name]
    set best_cost [element_cost $name [dict get $places $name]]
    set best ""
    foreach candidate [dict get $free $type] {
      set cost [element_cost $name [inst_xy $candidate]]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list free $candidate]
      }
    }
    foreach other $binding_order {
      if {$other == $name || [dict get $element_type $other] != $type} {
        continue
      }
      set before [pair_cost $name $other]
      set here [dict get $places $name]
      set there [dict get $places $other]
      dict set places $name $there
      dict set places $other $here
      set after [pair_cost $name $other]
      dict set places $name $here
      dict set places $other $there
      if {$after < $before && $before - $after > [element_cost $name $here] - $best_cost} {
        set best_cost [expr {[element_cost $name $here] - ($before - $after)}]
        set best [list swap $other]
      }
    }
    if {$best == ""} {
      continue
    }
    lassign $best kind target
    if {$kind == "free"} {
      if {$type == "SDFHx1" && ![on_core_clock [[$target findITerm CLK] getNet]]} {
        continue
      }
      dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $target]
      dict lappend free $type $spare
      dict set bound $name $target
      dict set places $name [inst_xy $target]
    } else {
      set other_spare [dict get $bound $target]
      dict set bound $target $spare
      dict set bound $name $other_spare
      dict set places $target [inst_xy $spare]
      dict set places $name [inst_xy $other_spare]
    }
    incr changed
  }
  incr moves $changed
  if {$changed == 0} {
    break
  }
}
note 853 "refinement: $moves moves and swaps in [expr {$pass + 1}] passes"

# A new flop's output is the scan net that its spare's QN drives already.
dict for {register pins} $plan_flops {
  dict set new_nets [string range [dict get $pins QN] 4 end] [[[dict get $bound $register] findITerm QN] getNet]
}

# EDIT
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set touched {}
proc touch {net} {
  if {$net != "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

# The spares' tie nets and the revision field's nets are kept from repair, so each is opened
# only for the change.
proc attach {iterm net} {
  set old [$iterm getNet]
  touch $old
  if {$old != "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  if {$net != "NULL"} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    touch $net
  }
}

proc spare_attach {inst pin net} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  attach [$inst findITerm $pin] $net
  $inst setDoNotTouch $kept
}

# New nets
dict for {reference users} $net_users {
  set name [string range $reference 4 end]
  if {[dict exists $new_nets $name]} {
    continue
  }
  if {[$block findNet $name] != "NULL"} {
    fail 825 "new net $name exists in the layout already"
  }
  # Brackets are escaped as in the nets that synthesis named; a bare one makes a bus bit.
  dict set new_nets $name [odb::dbNet_create $block [string map {[ \\[ ] \\]} $name]]
}

# Moves
# Every load of the base net, through its buffers, must be one that the base netlist gives it.
foreach move $plan_moves {
  lassign $move from to
  set net [net_of $from]
  set expected {}
  foreach load [lindex [dict get $plan_base [string range $from 4 end]] 1] {
    dict set expected [string map {\\ ""} $load] 1
  }
  set found {}
  foreach buffered [buffered_nets $net] {
    foreach iterm [$buffered getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
        set load "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        if {![dict exists $expected $load]} {
          fail 826 "base net $from has load $load in the layout, which the base netlist does not give it"
        }
        dict set found $load 1
      }
    }
  }
  dict for {load value} $expected {
    if {![dict exists $found $load]} {
      fail 827 "base load $load of $from is not on it in the layout"
    }
  }
  set target [net_of $to]
  set moved 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      attach $iterm $target
      incr moved
    }
  }
  note 828 "move: $moved loads of [$net getName] ([join [dict keys $found] {, }]) to [$target getName]"
}

# Base inputs
# A load-side buffered net of a base net is taken where it is nearer by more than the margin.
set buffered_margin [expr {5 * $dbu}]
set choices {}
proc input_net {name pin reference spare} {
  set net [net_of $reference]
  if {![is_base $reference] && ![dict exists $::reused_nets $reference]} {
    return $net
  }
  set point [inst_xy $spare]
  set best $net
  set best_distance [distance [nearest_point $net $point] $point]
  set direct $best_distance
  foreach buffered [lrange [buffered_nets $net] 1 end] {
    set buffered_distance [distance [nearest_point $buffered $point] $point]
    if {$buffered_distance < $best_distance && $direct - $buffered_distance > $::buffered_margin} {
      set best $buffered
      set best_distance $buffered_distance
    }
  }
  if {$best != $net} {
    lappend ::choices "$name/$pin: [$best getName], a buffered copy of [$net getName], [um $best_distance] um away against [um $direct] um"
  }
  return $best
}

foreach name $binding_order {
  set spare [dict get $bound $name]
  dict for {pin reference} [dict get $elements $name] {
    if {$pin == [dict get $output_pin $name]} {
      if {[dict get $element_type $name] != "SDFHx1"} {
        spare_attach $spare $pin [net_of $reference]
      }
      continue
    }
    spare_attach $spare $pin [input_net $name $pin $reference $spare]
  }
}
foreach choice $choices {
  note 829 "input on a buffered net: $choice"
}

# Revision
# The tie of the field is left in place with its output open, and the spare tie beside it drives
# the bit.
foreach change $plan_revision {
  lassign $change bit before after
  set tie [find_inst "u_regs.u_revision.g_bit\[$bit\].g_$before.u_tie"]
  set spare [find_inst "spare_revision${bit}_tie"]
  if {$tie == "NULL" || $spare == "NULL"} {
    fail 830 "revision bit $bit has no tie g_$before or no spare tie"
  }
  set expected [expr {$after == "high" ? "TIEHIx1" : "TIELOx1"}]
  if {![string match ${expected}_* [[$spare getMaster] getName]]} {
    fail 831 "spare_revision${bit}_tie is a [[$spare getMaster] getName], not a $expected"
  }
  set tie_pin [expr {$before == "high" ? "H" : "L"}]
  set spare_pin [expr {$after == "high" ? "H" : "L"}]
  set net [[$tie findITerm $tie_pin] getNet]
  if {$net == "NULL" || [[$spare findITerm $spare_pin] getNet] != "NULL"} {
    fail 832 "revision bit $bit: the tie has no net or the spare tie is not open"
  }
  spare_attach $tie $tie_pin NULL
  spare_attach $spare $spare_pin $net
  note 833 "revision bit $bit: [$net getName] now driven by [$spare getName] ($after), [$tie getName] left open"
}

# CONNECTIONS
# Every pin of a bound spare is on the net that the plan gives it, or on a buffered copy of it.
foreach name $binding_order {
  set spare [dict get $bound $name]
  dict for {pin reference} [dict get $elements $name] {
    set actual [[$spare findITerm $pin] getNet]
    set expected [net_of $reference]
    if {$actual == "NULL" || ($actual != $expected && [root_net $actual] != [root_net $expected])} {
      fail 857 "[$spare getName]/$pin of $name is not on the net of $reference"
    }
  }
}
foreach {kind type} $spare_kinds {
  if {$type == "SDFHx1"} {
    continue
  }
  foreach inst [dict get $free $type] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        fail 858 "free spare [$inst getName] drives [[$iterm getNet] getName]"
      }
    }
  }
}

# BINDINGS
# Distance from each bound cell to its inputs' nearest pins and to each of its loads.
set load_limit [expr {10 * $dbu}]
set far 0
note 834 [format "%-28s %-8s %-28s %10s %10s" element type spare "input um" "load um"]
foreach name $binding_order {
  set spare [dict get $bound $name]
  set point [inst_xy $spare]
  set input_distance 0
  set load_distance 0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set nearest ""
      foreach other [$net getITerms] {
        if {$other != $iterm && ($nearest == "" || [distance [iterm_xy $other] $point] < $nearest)} {
          set nearest [distance [iterm_xy $other] $point]
        }
      }
      foreach bterm [$net getBTerms] {
        if {$nearest == "" || [distance [bterm_xy $bterm] $point] < $nearest} {
          set nearest [distance [bterm_xy $bterm] $point]
        }
      }
      set input_distance [expr {max($input_distance, $nearest)}]
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] != "SI"} {
        set load_distance [expr {max($load_distance, [distance [iterm_xy $load] $point])}]
      }
    }
  }
  if {$load_distance > $load_limit} {
    incr far
  }
  note 835 [format "%-28s %-8s %-28s %10s %10s" $name [dict get $element_type $name] [$spare getName] \
    [um $input_distance] [um $load_distance]]
}
set bindings [open $eco_dir/metal_eco_bindings.txt w]
foreach name $binding_order {
  puts $bindings "$name [dict get $element_type $name] [[dict get $bound $name] getName]"
}
close $bindings

set used {}
dict for {name spare} $bound {
  dict incr used [dict get $element_type $name]
}
dict for {type count} $used {
  note 836 "spares used: $count $type"
}
note 837 "[dict size $bound] spares bound, [dict size $reused] inverters taken from the layout, $far cells more than [um $load_limit] um from a load"

# NEW ENDS
# The new flops' D pins, the ends behind the moved loads, and the scan ends that a bound spare
# flop's QN drives.
dict for {register pins} $plan_flops {
  dict set new_ends "[[dict get $bound $register] getName]/D" 1
}
foreach move $plan_moves {
  set net [net_of [lindex $move 1]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
      foreach path_end [find_timing_paths -through $pin -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        dict set new_ends [get_full_name [get_property $path_end endpoint]] 1
      }
    }
  }
}
dict for {register pins} $plan_flops {
  foreach net [buffered_nets [[[dict get $bound $register] findITerm QN] getNet]] {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] == "SI"} {
        dict set new_ends "[string map {\\ ""} [[$iterm getInst] getName]]/SI" 1
      }
    }
  }
}

# Each end's slack in every scene; returns the worst setup and hold of each end with their scenes.
proc report_ends {stage} {
  set worst {}
  foreach end [dict keys $::new_ends] {
    set pin [get_pins $end]
    set line [format "%-44s" $end]
    set found [list "" "" "" ""]
    foreach scene $::scenes {
      foreach delay {max min} index {0 2} {
        set path_end [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $scene -group_path_count 1] 0]
        if {$path_end == ""} {
          append line [format " %9s" -]
          continue
        }
        set slack [get_property $path_end slack]
        append line [format " %9.2f" $slack]
        if {[lindex $found $index] == "" || $slack < [lindex $found $index]} {
          lset found $index $slack
          lset found [expr {$index + 1}] $scene
        }
      }
    }
    dict set worst $end $found
    note 838 "$stage: $line"
  }
  return $worst
}

proc report_ends_header {stage} {
  set line [format "%-44s" end]
  foreach scene $::scenes {
    append line [format " %9s %9s" "$scene" "hold"]
  }
  note 839 "$stage: $line (setup and hold slack in ps for each scene)"
}

estimate_parasitics -placement
report_ends_header "estimated"
set worst [report_ends "estimated"]

# HOLD
# A new end under the hold margin gets a spare delay cell in front of it, rewired from the nearest
# free HB1xp67 or BUFx2, where its setup slack can pay for the cell.
set hold_cells 0
set setup_for_delay 40
dict for {end found} $worst {
  lassign $found setup setup_scene hold hold_scene
  if {$setup != "" && $setup < 0} {
    note 840 [format "setup of %s fails in %s (%.2f ps); spares cannot mend it" $end $setup_scene $setup]
  }
  if {$hold == "" || $hold >= $hold_margin} {
    continue
  }
  if {$setup != "" && $setup < $setup_for_delay} {
    note 855 [format "hold of %s is %.2f ps in %s, but its setup slack of %.2f ps cannot pay for a delay cell" $end $hold $hold_scene $setup]
    continue
  }
  regexp {^(.+)/([A-Za-z0-9]+)$} $end -> inst_name pin
  set inst [find_inst $inst_name]
  set type [expr {[dict exists $free HB1xp67] && [llength [dict get $free HB1xp67]] > 0 ? "HB1xp67" : "BUFx2"}]
  set spare [take_spare $type [inst_xy $inst]]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  set delayed [odb::dbNet_create $block "metal1_hold$hold_cells"]
  spare_attach $spare A $net
  spare_attach $spare Y $delayed
  attach $iterm $delayed
  dict set bound "hold$hold_cells" $spare
  dict set element_type "hold$hold_cells" $type
  set bindings [open $eco_dir/metal_eco_bindings.txt a]
  puts $bindings "hold$hold_cells $type [$spare getName]"
  close $bindings
  incr hold_cells
  note 841 [format "hold of %s is %.2f ps in %s: %s put in front of it" $end $hold $hold_scene [$spare getName]]
}
if {$hold_cells > 0} {
  estimate_parasitics -placement
  report_ends_header "estimated after hold cells"
  report_ends "estimated after hold cells"
}

# ROUTING
set rerouted [dict keys $touched]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note 842 "[dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion.rpt
detailed_route -output_drc $eco_dir/eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
if {![design_is_routed]} {
  fail 843 "nets are left unrouted"
}

# TIMING AFTER
# The estimate stays on scenes that take parasitics by name, so the shift mode is timed on two
# scenes of its own from here on; the functional scenes take the extraction by corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $eco_dir/eco_after.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
read_spef -name after_slow $spef
read_spef -name after_fast $spef
define_scene shift_slow_after -mode shift -liberty $::env(SLOW_LIB_FILES) -spef after_slow
define_scene shift_fast_after -mode shift -liberty $::env(FAST_LIB_FILES) -spef after_fast
set_mode func
set scenes {slow fast shift_slow_after shift_fast_after}
report_ends_header "extracted"
set worst [report_ends "extracted"]
set setup_failing 0
set hold_failing 0
dict for {end found} $worst {
  lassign $found setup setup_scene hold hold_scene
  if {$setup != "" && $setup < 0} {
    incr setup_failing
    report_checks -to [get_pins $end] -path_delay max -scenes $setup_scene -fields {cap slew fanout} -digits 2
  }
  if {$hold != "" && $hold < $hold_margin} {
    incr hold_failing
    report_checks -to [get_pins $end] -path_delay min -scenes $hold_scene -fields {cap slew fanout} -digits 2
  }
}
note 856 "after routing, $setup_failing new ends fail setup and $hold_failing are under the hold margin of $hold_margin ps"
report_scenes "after routing, extracted, other ends"

# CHANGES
set changes [compare_layouts $start_state [layout_state $block] $touched]
puts $report "nets routed again: [lsort [dict keys $touched]]"
set layers {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      dict incr layers [[$shape getTechLayer] getName]
    }
  }
}
note 859 "wire shapes of the nets routed again, by layer: [lsort -stride 2 $layers]"

# A failed check leaves no database behind for the flow's next step.
check_changes $changes [list hold_cells $hold_cells]

orfs_write_db $eco_dir/6_1_fill.odb
write_sdc -mode func -no_timestamp $eco_dir/6_1_fill.sdc
close $report
