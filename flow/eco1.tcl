source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set eco_dir $::env(ECO1_RESULTS_DIR)
file mkdir $eco_dir

# MODES AND PARASITICS
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_CONSTRAINTS)
read_sdc -mode shift $::env(ECO1_SHIFT_CONSTRAINTS)
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

define_process_corner -ext_model_index 0 X

# Each extraction is read for both corners of the functional mode and, under one name, for the
# two scenes of the shift mode.
proc extract {name} {
  set spef $::eco_dir/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_spef -name routed $spef
}

extract eco1_before
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES) -spef routed
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES) -spef routed
set_mode func

proc failing_ends {delay margin} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path_end endpoint]
    dict set ends [get_full_name $pin] $pin
  }
  return $ends
}

proc report_scenes {stage} {
  foreach scene {slow fast shift_slow shift_fast} {
    foreach delay {max min} {
      set path_end [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] 0]
      if {$path_end == ""} {
        utl::error FLW 960 "ECO1: scene $scene has no $delay path."
      }
      utl::info FLW 961 [format "ECO1 %s: scene %-10s %s slack %8.2f ps at %s" $stage $scene $delay \
        [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
    }
  }
}

report_scenes before

# START STATE
# Every instance's master, place and status, to tell new, resized and moved cells apart later.
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# REGISTERS
# Flops are found by the register that synthesis named them after, without the cell suffix.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9]+(_[A-Z0-9]+)*_$} [$inst getName] -> register]} {
    dict set flops [string map {\\ ""} $register] $inst
  }
}

proc flop {register} {
  if {![dict exists $::flops $register]} {
    utl::error FLW 962 "ECO1: no flop of register $register."
  }
  return [dict get $::flops $register]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net == "NULL"} {
    utl::error FLW 963 "ECO1: [$inst getName]/$pin is not connected."
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 964 "ECO1: net [$net getName] has no driving cell."
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    utl::error FLW 965 "ECO1: [$inst getName] is a [[$inst getMaster] getName], not a $pattern."
  }
}

# The registers that synthesis of the patched RTL adds, with the clock gate of each, must be
# exactly the flops below.
proc register_record {path} {
  set record {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[string match #* $line] || [string trim $line] == ""} {
      continue
    }
    set fields [split $line "\t"]
    dict set record [lindex $fields 0] [list [lindex $fields 2] [lindex $fields 5]]
  }
  close $file
  return $record
}

set registers_before [register_record $::env(ECO1_REGISTERS_BEFORE)]
set registers_after [register_record $::env(ECO1_REGISTERS_AFTER)]
set added_registers {}
dict for {register fields} $registers_after {
  if {![dict exists $registers_before $register]} {
    if {![regexp {behind the clock gate (\S+)} [lindex $fields 1] -> gate]} {
      utl::error FLW 959 "ECO1: register $register of the patched RTL has no clock gate in the record."
    }
    dict set added_registers $register [list [lindex $fields 0] $gate]
  }
}
dict for {register detail} $registers_before {
  if {![dict exists $registers_after $register]} {
    utl::error FLW 966 "ECO1: synthesis of the patched RTL drops register $register, which this ECO keeps."
  }
}

# NEW CELLS AND NETS
# Every net whose pins change is kept, so that only those lose their wires.
set new_insts {}
set touched {}
set beside {}

proc touch {net} {
  if {$net != "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

# The nets of the scan enable tree are kept from repair, and are opened only to join a new flop.
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  touch $old
  if {$old != "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net == "NULL"} {
    utl::error FLW 967 "ECO1: net $name exists already."
  }
  return $net
}

# A gate takes its inputs as pin and net pairs and drives a new net of its own name.
proc gate {master name inputs} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst == "NULL"} {
    utl::error FLW 968 "ECO1: cannot create $name ($master)."
  }
  lappend ::new_insts $inst
  foreach {pin net} $inputs {
    attach $inst $pin $net
  }
  set output [new_net ${name}_y]
  attach $inst Y $output
  return $output
}

# Instance names keep the backslashes that the netlist's escaped names gave their brackets.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# A new register is a scan flop on the leaf of its clock gate's tree nearest to the flop that it
# is placed beside. It joins that flop's chain just ahead of it.
set chain_inserts {}

proc clock_leaves {gate_name} {
  set gate [$::block findInst [escaped $gate_name]]
  if {$gate == "NULL"} {
    utl::error FLW 969 "ECO1: no clock gate $gate_name."
  }
  set leaves {}
  set nets [list [pin_net $gate GCLK]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] == "CLK"} {
        dict set leaves [$net getName] $net
      } elseif {[string match clkbuf* [$load getName]]} {
        lappend nets [pin_net $load Y]
      }
    }
  }
  return [dict values $leaves]
}

proc distance {inst_a inst_b} {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

proc new_register {register beside} {
  if {![dict exists $::added_registers $register]} {
    utl::error FLW 970 "ECO1: synthesis of the patched RTL has no register $register."
  }
  set neighbour [flop $beside]
  lassign [dict get $::added_registers $register] instance gate
  set leaves [clock_leaves $gate]
  set clock [pin_net $neighbour CLK]
  if {[lsearch $leaves $clock] < 0} {
    utl::error FLW 971 "ECO1: $beside is not on the clock of $register."
  }
  set nearest ""
  foreach leaf $leaves {
    if {$nearest == "" || [distance [driver $leaf] $neighbour] < [distance [driver $nearest] $neighbour]} {
      set nearest $leaf
    }
  }

  set inst [odb::dbInst_create $::block [$::db findMaster SDFHx1_ASAP7_75t_L] [escaped $instance]]
  lappend ::new_insts $inst
  dict set ::flops $register $inst
  attach $inst CLK $nearest
  attach $inst SE [pin_net $neighbour SE]
  attach $inst SI [pin_net $neighbour SI]
  set output [new_net "[string map {. _ [ _ ] _} $register]_n"]
  attach $inst QN $output
  attach $neighbour SI $output
  lappend ::chain_inserts [$neighbour getName] [$inst getName]
  return $inst
}

proc q_n {register} {
  return [pin_net [flop $register] QN]
}

# EDIT
global_route -start_incremental
if {[dict size $added_registers] != 10} {
  utl::error FLW 972 "ECO1: synthesis of the patched RTL adds [dict size $added_registers] registers, not the 10 of this ECO."
}

# Control register loads. CONTROL's bits are loaded as rotate_en is: an AO32 of the core reset,
# the data bit and the CONTROL select, or the flop's own value while the select is low.
set rotate_load [driver [pin_net [flop u_regs.rotate_en] D]]
expect_master $rotate_load AO32*
set not_reset [pin_net $rotate_load A1]
set control_select [pin_net $rotate_load A3]
set control_keep [pin_net $rotate_load B2]
if {[pin_net $rotate_load A2] != [pin_net [flop {u_regs.host_write_data[1]}] D]} {
  utl::error FLW 973 "ECO1: the load of rotate_en does not take request_data\[1\] on A2."
}

proc control_bit {register beside data_bit} {
  set inst [new_register $register $beside]
  set tag [string map {. _ [ _ ] _} $register]
  set value [gate INVx1_ASAP7_75t_L eco1_${tag}_q [list A [pin_net $inst QN]]]
  set data [pin_net [flop "u_regs.host_write_data\[$data_bit\]"] D]
  set load [gate AO32x1_ASAP7_75t_L eco1_${tag}_load \
    [list A1 $::not_reset A2 $data A3 $::control_select B1 $value B2 $::control_keep]]
  attach $inst D $load
  return $value
}

set hold_x [control_bit u_regs.hold_x u_regs.adapt_en 2]
set hold_y [control_bit u_regs.hold_y u_regs.rotate_en 3]
for {set unit 0} {$unit < 4} {incr unit} {
  control_bit "u_regs.hold_copy\[$unit\]" "u_regs.adapt_copy\[$unit\]" [expr {2 + $unit % 2}]
}

# Held marks of the error unit. err_start comes through a buffer of its own beside the pin, because
# the input buffer's net is on the error block's critical path (a load there took 7 ps of setup).
# The buffer is a delay cell: with a plain buffer the two held flops, a few gates from the pin,
# read 9.1 ps of hold at FF in the sign-off timer.
set start_pin [[$block findBTerm err_start] getNet]
set start_seen [gate HB1xp67_ASAP7_75t_R eco1_err_start [list A $start_pin]]
foreach iterm [$start_pin getITerms] {
  if {[$iterm getInst] != [driver $start_seen]} {
    dict set beside [driver $start_seen] [$iterm getInst]
  }
}

foreach row {x y} mu_bit {0 1} {
  set held [new_register u_err_in.held_$row "u_err_in.error_mu\[$mu_bit\]"]
  set kept [gate OAI21x1_ASAP7_75t_L eco1_held_${row}_kept \
    [list A1 [q_n u_err_in.held_$row] A2 $start_seen B [q_n u_regs.hold_$row]]]
  attach $held D [gate AND2x2_ASAP7_75t_L eco1_held_${row}_load [list A $not_reset B $kept]]

  set mark [new_register u_err_in.held_${row}_u1 "u_err_in.mu_u1\[$mu_bit\]"]
  attach $mark D [gate NAND2x1_ASAP7_75t_L eco1_held_${row}_u1_load \
    [list A [q_n u_err_in.held_$row] B [q_n u_regs.hold_$row]]]
}

# The four tap valids of U2 share one load net. Each row's pair now also needs its row free.
set tap_valid [pin_net [flop {u_err_in.tap_u2[0]}] D]
foreach row {x y} units {{0 2} {1 3}} {
  set masked [gate AND3x1_ASAP7_75t_L eco1_tap_u2_$row \
    [list A $tap_valid B [q_n u_err_in.held_${row}_u1] C [q_n u_regs.hold_$row]]]
  foreach unit $units {
    set inst [flop "u_err_in.tap_u2\[$unit\]"]
    if {[pin_net $inst D] != $tap_valid} {
      utl::error FLW 975 "ECO1: tap_u2\[$unit\] has a load of its own."
    }
    attach $inst D $masked
  }
}

# Tap units. Every logic load of an adapt_en copy takes the copy gated by the unit's hold. The
# copy's own load and the scan path stay where they are.
for {set unit 0} {$unit < 4} {incr unit} {
  set copy [flop "u_regs.adapt_copy\[$unit\]"]
  set own_load [driver [pin_net $copy D]]
  set enable ""
  foreach iterm [[pin_net $copy QN] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$load getMaster] getName]]} {
      set adapt [pin_net $load Y]
    }
  }
  set loads {}
  foreach iterm [$adapt getITerms] {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $load == $own_load || $pin == "SI" || [string match INV* [[$load getMaster] getName]]} {
      continue
    }
    lappend loads $load $pin
  }
  if {[llength $loads] == 0} {
    utl::error FLW 976 "ECO1: adapt_copy\[$unit\] has no logic load."
  }
  set enable [gate AND2x2_ASAP7_75t_L eco1_update_en_$unit [list A $adapt B [q_n "u_regs.hold_copy\[$unit\]"]]]
  foreach {load pin} $loads {
    attach $load $pin $enable
  }
  utl::info FLW 977 "ECO1: tap unit $unit, [expr {[llength $loads] / 2}] loads of adapt_copy\[$unit\] take update_en."
}

# Read data. CONTROL reads its two new bits, and ID reads release 2 in bits [15:8]. Both are
# decoded from the register port's held address and the read state, not in TapWait.
set state_0 [gate INVx1_ASAP7_75t_L eco1_state_0 [list A [q_n {u_regs.state[0]}]]]
set not_tap_wait [gate NAND2x1_ASAP7_75t_L eco1_not_tap_wait [list A $state_0 B [q_n {u_regs.state[1]}]]]
set control_read [gate AND2x2_ASAP7_75t_L eco1_control_read [list A $not_tap_wait B $control_select]]
foreach bit {2 3} value [list $hold_x $hold_y] {
  set inst [flop "u_regs.read_data\[$bit\]"]
  attach $inst D [gate AO21x1_ASAP7_75t_L eco1_read_data_$bit [list A1 $control_read A2 $value B [pin_net $inst D]]]
}

proc address_n {bit} {
  return [q_n "u_reg_port.core_address\[$bit\]"]
}
set id_low [gate AND5x1_ASAP7_75t_L eco1_id_low \
  [list A $not_tap_wait B [address_n 0] C [address_n 1] D [address_n 2] E [address_n 3]]]
set id_middle [gate AND4x1_ASAP7_75t_L eco1_id_middle \
  [list A [address_n 4] B [address_n 5] C [address_n 6] D [address_n 7]]]
set id_high [gate AND4x1_ASAP7_75t_L eco1_id_high \
  [list A [address_n 8] B [address_n 9] C [address_n 10] D [address_n 11]]]
set id_read [gate AND3x1_ASAP7_75t_L eco1_id_read [list A $id_low B $id_middle C $id_high]]
set id_read_n [gate NAND3x1_ASAP7_75t_L eco1_id_read_n [list A $id_low B $id_middle C $id_high]]
set inst [flop {u_regs.read_data[8]}]
attach $inst D [gate AND2x2_ASAP7_75t_L eco1_read_data_8 [list A [pin_net $inst D] B $id_read_n]]
set inst [flop {u_regs.read_data[9]}]
attach $inst D [gate OR2x2_ASAP7_75t_L eco1_read_data_9 [list A [pin_net $inst D] B $id_read]]

dict for {register gate} $added_registers {
  if {[[flop $register] getName] ni [lmap inst $new_insts {$inst getName}]} {
    utl::error FLW 978 "ECO1: register $register of the patched RTL is not made."
  }
}
utl::info FLW 979 "ECO1: [llength $new_insts] cells added, [dict size $touched] nets touched."

# SCAN CHAINS
# Each new flop is written into the chain file just ahead of the flop that it was put before.
set chain_lines {}
set file [open $::env(ECO1_CHAINS_IN)]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set length_of {}
set chain_of {}
set chain ""
foreach line $lines {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    continue
  }
  dict set chain_of [lindex [regexp -all -inline {\S+} $line] 0] $chain
}
foreach {neighbour inst} $chain_inserts {
  dict incr length_of [dict get $chain_of $neighbour]
}
set out [open $eco_dir/scan_chains.txt w]
foreach line $lines {
  if {[regexp {^chain (\d+) (\S+) (\S+) length (\d+)$} $line -> chain in out_port count]} {
    if {[dict exists $length_of $chain]} {
      set count [expr {$count + [dict get $length_of $chain]}]
    }
    puts $out "chain $chain $in $out_port length $count"
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  foreach {neighbour inst} $chain_inserts {
    if {[lindex $fields 0] == $neighbour} {
      puts $out "  $inst flop [lindex $fields 2]"
    }
  }
  puts $out $line
}
close $out

# PLACEMENT
# New cells start where their pins pull them, between the cells that they connect to, or beside
# the cell named for them. Fill is taken out only around those spots, and every other cell is
# locked while they are legalized.
proc pull {inst} {
  if {[dict exists $::beside $inst]} {
    return [[dict get $::beside $inst] getLocation]
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE}
        || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell == $inst || [$cell getPlacementStatus] == "NONE"} {
        continue
      }
      lassign [$cell getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach pass {1 2 3} {
  foreach inst $new_insts {
    set spot [pull $inst]
    if {$spot != ""} {
      $inst setLocation {*}$spot
      $inst setPlacementStatus PLACED
    }
  }
}

set fill_masters $::env(FILL_CELLS)
set fill {}
foreach cell [$block getInsts] {
  if {[[$cell getMaster] getName] in $fill_masters} {
    lappend fill $cell
  }
}
set removed_fill {}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $new_insts {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y0 [expr {[$box yMin] - $row_height}]
  set y1 [expr {[$box yMax] + $row_height}]
  set kept {}
  foreach cell $fill {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      lappend removed_fill [$cell getName]
      odb::dbInst_destroy $cell
    } else {
      lappend kept $cell
    }
  }
  set fill $kept
}
utl::info FLW 980 "ECO1: [llength $removed_fill] fill cells taken out around the new cells."

proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name] && [lindex [dict get $::start $name] 0] == [[$inst getMaster] getName]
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
}

legalize

# ROUTING
proc route_touched {stage} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name] && [lrange [dict get $::start $name] 0 1] == [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  dict for {name net} $::touched {
    dict set ::rerouted $name 1
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 981 "ECO1 $stage: [dict size $::touched] nets routed again."
  filler_placement $::env(FILL_CELLS)
  global_connect
  global_route -end_incremental -congestion_report_file $::eco_dir/eco1_congestion_$stage.rpt
  detailed_route -output_drc $::eco_dir/eco1_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 982 "ECO1: nets are left unrouted."
  }
}

set rerouted {}
route_touched edit

# TIMING AFTER THE EDIT
extract eco1_edit
report_scenes edit
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_ends [failing_ends max 0]
set hold_ends [failing_ends min $hold_margin]
utl::info FLW 983 "ECO1: after the edit, [dict size $setup_ends] setup ends fail and [dict size $hold_ends] hold ends are under $hold_margin ps."
foreach end [concat [dict keys $setup_ends] [dict keys $hold_ends]] {
  utl::info FLW 984 "ECO1: end to repair $end"
}

# REPAIR
if {[dict size $setup_ends] > 0 || [dict size $hold_ends] > 0} {
  global_route -start_incremental
  if {[dict size $setup_ends] > 0} {
    repair_timing -setup -setup_margin 0 -skip_pin_swap -verbose
  }
  if {[dict size $hold_ends] > 0} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -verbose
  }
  set delay_cell [get_lib_cells */HB2xp67_ASAP7_75t_R]
  set count 0
  foreach pin [dict values [failing_ends min $hold_margin]] {
    if {[get_property $pin direction] != "input"} {
      continue
    }
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco1_hold -net_name eco1_hold_net
    incr count
  }
  utl::info FLW 985 "ECO1: $count delay cells put in front of hold ends under the margin that repair left."
  legalize
  set touched {}
  route_touched repair
  extract eco1_after
} else {
  utl::info FLW 986 "ECO1: nothing to repair after the edit."
  file copy -force $eco_dir/eco1_edit.spef $eco_dir/eco1_after.spef
}

# TIMING AFTER
report_scenes after
set setup_left [dict size [failing_ends max 0]]
set hold_left [dict size [failing_ends min 0]]
set margin_left [dict keys [failing_ends min $hold_margin]]
utl::info FLW 987 "ECO1: after routing, $setup_left setup and $hold_left hold ends fail, and [llength $margin_left] hold ends are under $hold_margin ps."
foreach end $margin_left {
  utl::info FLW 988 "ECO1: hold end under the margin $end"
}

# NEW ENDS
# The new flops' data and scan inputs, and the scan inputs of the flops that they were put ahead
# of, with their worst slack over the four scenes.
set new_ends {}
dict for {register gate} $added_registers {
  set inst [flop $register]
  lappend new_ends "[$inst getName]/D" "[$inst getName]/SI"
}
foreach {neighbour inst} $chain_inserts {
  lappend new_ends "$neighbour/SI"
}
foreach end $new_ends {
  set pin [get_pins [string map {\\ ""} $end]]
  set line [format "%-45s" [string map {\\ ""} $end]]
  foreach delay {max min} {
    set worst ""
    foreach scene {slow fast shift_slow shift_fast} {
      set path_end [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $scene -group_path_count 1] 0]
      if {$path_end != ""} {
        set slack [get_property $path_end slack]
        if {$worst == "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $scene]
        }
      }
    }
    append line [format " %s %8.2f ps (%s)" [expr {$delay == "max" ? "setup" : "hold"}] {*}$worst]
  }
  utl::info FLW 994 "ECO1 new end $line"
}

# CHANGES
set added 0
set resized 0
set moved 0
set removed 0
set names {}
# Fill is counted apart: the filler placement names its cells by row and site again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set names $name 1
  if {[[$inst getMaster] getName] in $fill_masters} {
    continue
  }
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  lassign [dict get $start $name] master location
  if {$master != [[$inst getMaster] getName]} {
    incr resized
    utl::info FLW 989 "ECO1: resized $name $master to [[$inst getMaster] getName]"
  }
  if {$location != [$inst getLocation]} {
    incr moved
    utl::info FLW 990 "ECO1: moved $name"
  }
}
set fill_before 0
dict for {name state} $start {
  if {[lindex $state 0] in $fill_masters} {
    incr fill_before
    continue
  }
  if {![dict exists $names $name]} {
    incr removed
    utl::info FLW 992 "ECO1: removed $name"
  }
}
set fill_after 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    incr fill_after
  }
}
utl::info FLW 991 "ECO1: cells_added $added cells_removed $removed cells_resized $resized cells_moved $moved nets_rerouted [dict size $rerouted]"
utl::info FLW 993 "ECO1: fill cells $fill_before before and $fill_after after, [llength $removed_fill] of them taken out around the new cells."

orfs_write_db $eco_dir/6_1_fill.odb
write_sdc -mode func -no_timestamp $eco_dir/6_1_fill.sdc
