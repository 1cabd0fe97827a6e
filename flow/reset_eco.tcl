source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] metal_eco_changes.tcl]
load_design 6_final.odb 6_final.sdc

# The core reset comes out of the memory write enables of a routed database. Each gate input that
# the core reset reaches in the cone of a macro write enable, or of the enable of the macro's write
# clock gate, is tied to the value that it holds outside a reset. A gate whose output reaches only
# those targets is tied in place; one whose output also reaches other logic keeps its reset input,
# and a copy with the input tied drives the targets. No cell of the base moves or changes size.
#   RESET_ECO_MODE=cells  a tie cell beside each gate, and each copy the same cell beside its
#                         gate, legalized with every other cell locked
#   RESET_ECO_MODE=metal  no cell is added: ties from the nearest spare clusters, copies in free
#                         spares, and only the touched nets are routed again

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(RESET_ECO_RESULTS_DIR)
set mode $::env(RESET_ECO_MODE)
file mkdir $eco_dir
set report [open $eco_dir/reset_eco.rpt w]

# The change procedures report through note and fail under this stage's name.
proc note {id text} {
  puts $::report $text
  flush $::report
  utl::info FLW $id "RESET ECO: $text"
}

proc fail {id text} {
  puts $::report "FAIL: $text"
  close $::report
  utl::error FLW $id "RESET ECO: $text"
}

if {$mode ni {cells metal}} {
  fail 900 "RESET_ECO_MODE is '$mode', not cells or metal"
}

proc um {value} {
  return [format "%.2f" [expr {double($value) / $::dbu}]]
}

# MODES AND PARASITICS
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_CONSTRAINTS)
read_sdc -mode shift $::env(ECO_SHIFT_CONSTRAINTS)
foreach timing_mode {func shift} {
  set_mode $timing_mode
  set_propagated_clock [all_clocks]
}
define_process_corner -ext_model_index 0 X

proc extract {name} {
  set spef $::eco_dir/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_spef -name $name $spef
  define_scene shift_slow_$name -mode shift -liberty $::env(SLOW_LIB_FILES) -spef $name
  define_scene shift_fast_$name -mode shift -liberty $::env(FAST_LIB_FILES) -spef $name
  set_mode func
  set ::scenes [list slow fast shift_slow_$name shift_fast_$name]
}

proc worst_slacks {stage} {
  set worst {}
  foreach scene $::scenes {
    foreach delay {max min} {
      set path_end [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] 0]
      if {$path_end == ""} {
        fail 901 "scene $scene has no $delay path"
      }
      set slack [get_property $path_end slack]
      lappend worst $slack
      note 902 [format "%s: scene %-22s %s slack %8.2f ps at %s" $stage $scene $delay $slack \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

extract reset_eco_before
set worst_before [worst_slacks before]

# START STATE
set start_state [layout_state $block]
set start_insts [dict get $start_state insts]

# CELL KINDS
proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master_name $inst]]
}

proc is_inverter {inst} {
  return [regexp {^INV} [master_name $inst]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# RESET NETS
# The core reset is the second stage of its synchronizer. Its QN and every net behind buffers and
# inverters from it carry the reset, each with the value that it holds outside a reset.
set reset_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core_reset_sync\.stage\[1\]\$} [string map {\\ ""} [$inst getName]]]
      && [regexp {^(DFF|SDF|ASYNC)} [master_name $inst]]} {
    lappend reset_flops $inst
  }
}
if {[llength $reset_flops] != 1} {
  fail 903 "[llength $reset_flops] flops of u_core_reset_sync.stage\[1\], not one"
}
set reset_flop [lindex $reset_flops 0]
set reset_qn [[$reset_flop findITerm QN] getNet]
if {$reset_qn == "NULL"} {
  fail 904 "[$reset_flop getName]/QN is not connected"
}
set idle_value [dict create [$reset_qn getName] 1]
set reset_nets [dict create [$reset_qn getName] $reset_qn]
set work [list $reset_qn]
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  set value [dict get $idle_value [$net getName]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_buffer $load]} {
      set next $value
    } elseif {[is_inverter $load]} {
      set next [expr {1 - $value}]
    } else {
      continue
    }
    set out [output_net $load]
    if {$out != "NULL" && ![dict exists $reset_nets [$out getName]]} {
      dict set reset_nets [$out getName] $out
      dict set idle_value [$out getName] $next
      lappend work $out
    }
  }
}
note 905 "core reset: [$reset_flop getName], [dict size $reset_nets] nets behind buffers and inverters"

# TARGETS
# Each macro's write enable, and the enable of the clock gate behind its write clock.
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set iterm [driver_iterm $net]
    if {$iterm == ""} {
      return ""
    }
    set inst [$iterm getInst]
    if {[string match ICG* [master_name $inst]]} {
      return $inst
    }
    if {![is_buffer $inst] && ![is_inverter $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set targets {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set enable [$inst findITerm wen_in]
  set clock [$inst findITerm wclk]
  if {$enable == "NULL" || $clock == "NULL"} {
    continue
  }
  incr macros
  if {[$enable getNet] == "NULL" || [$clock getNet] == "NULL"} {
    fail 906 "macro [$inst getName] has an open wen_in or wclk"
  }
  set gate [clock_gate_of [$clock getNet]]
  if {$gate == ""} {
    fail 907 "no clock gate behind the write clock of [$inst getName]"
  }
  lappend targets "[$inst getName]/wen_in" $enable "[$gate getName]/ENA" [$gate findITerm ENA]
}
if {$macros == 0} {
  fail 908 "no macro with a write enable"
}

# CONES
# The logic behind a target, back to flops, clock gates, macros, ports and the reset nets. Every
# input of it on a reset net is collected.
proc reset_inputs {net seen_name} {
  upvar $seen_name seen
  set found {}
  if {[dict exists $seen [$net getName]]} {
    return $found
  }
  dict set seen [$net getName] 1
  if {[dict exists $::reset_nets [$net getName]]} {
    fail 909 "target net [$net getName] is a reset net itself"
  }
  set iterm [driver_iterm $net]
  if {$iterm == ""} {
    return $found
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [regexp {^(DFF|SDF|DLL|DHL|ASYNC|ICG)} [$master getName]]} {
    return $found
  }
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] == "NULL"} {
      continue
    }
    set input_net [$input getNet]
    if {[dict exists $::reset_nets [$input_net getName]]} {
      if {[is_buffer $inst] || [is_inverter $inst]} {
        fail 929 "[$inst getName] ([master_name $inst]) on the core reset was not followed as a buffer"
      }
      lappend found [list $inst [[$input getMTerm] getName] $input_net]
    } else {
      lappend found {*}[reset_inputs $input_net seen]
    }
  }
  return $found
}

set edits {}
foreach {target iterm} $targets {
  set seen {}
  set found [reset_inputs [$iterm getNet] seen]
  if {[llength $found] != 1} {
    fail 910 "the cone of $target has [llength $found] inputs on the core reset, not one"
  }
  lassign [lindex $found 0] inst pin reset_net
  set key "[$inst getName]/$pin"
  if {![dict exists $edits $key]} {
    dict set edits $key [list $inst $pin $reset_net [dict get $idle_value [$reset_net getName]] {}]
  }
  set entry [dict get $edits $key]
  lset entry 4 [concat [lindex $entry 4] [list $target]]
  dict set edits $key $entry
}

# Loads of the changed gates outside the targets, for the record.
dict for {key entry} $edits {
  lassign $entry inst pin reset_net value served
  set out [output_net $inst]
  set other {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      lappend other "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  note 911 "[master_name $inst] $key on [$reset_net getName] (reset $value outside a reset) serves [join $served {, }]"
  note 912 "  its output [$out getName] drives [join $other {, }]"
}

# SPLITS
# A changed gate whose output also reaches logic other than the targets, such as the bypass of a
# tap memory whose register takes its reset from the same term, keeps its reset input for those
# loads. A copy of it then drives the targets: the loads on the way to them, through buffers,
# move to the copy, and the copy's input takes the tie.
set target_pins {}
foreach {target iterm} $targets {
  dict set target_pins $target 1
}

proc split_loads {net} {
  set roots {}
  set other 0
  set reached 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[dict exists $::target_pins "[$load getName]/[[$iterm getMTerm] getName]"]} {
      lappend roots $iterm
      set reached 1
    } elseif {[is_buffer $load]} {
      lassign [split_loads [output_net $load]] below below_other below_reached
      if {!$below_reached} {
        set other 1
      } elseif {!$below_other} {
        lappend roots $iterm
        set reached 1
      } else {
        lappend roots {*}$below
        set other 1
        set reached 1
      }
    } else {
      set other 1
    }
  }
  return [list $roots $other $reached]
}

dict for {key entry} $edits {
  lassign $entry inst pin reset_net value served
  lassign [split_loads [output_net $inst]] roots other reached
  if {!$reached} {
    fail 930 "$key reaches no target through buffers"
  }
  dict set edits $key [list $inst $pin $reset_net $value $served [expr {$other ? $roots : {}}]]
  if {$other} {
    note 931 "$key: its output also reaches other logic, so a copy drives [join [lmap iterm $roots {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] {, }]"
  }
}

# EDIT
global_route -start_incremental
set touched {}
proc touch {net} {
  if {$net != "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

# Spare cells are kept from every tool by dont_touch, which is lifted for each connection alone.
proc attach {iterm net} {
  set inst [$iterm getInst]
  set kept_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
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
  }
  $inst setDoNotTouch $kept_inst
  touch $net
}

proc distance {inst_a inst_b} {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

set new_insts {}
set count 0

# A tie of a value for a pin beside a cell: a cell of its own, or the nearest spare cluster's
# tie. A spare high tie is open until this stage opens it, and may then serve again; the low tie
# drives its cluster's free inputs.
set spare_ties {0 {} 1 {}}
set opened {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_.*_tie_high$} $name] && [string match TIEHI* [master_name $inst]]} {
    dict lappend spare_ties 1 $inst
  } elseif {[regexp {^spare_.*_tie_low$} $name] && [string match TIELO* [master_name $inst]]} {
    dict lappend spare_ties 0 $inst
  }
}
if {$mode == "metal"} {
  note 915 "spare ties: [llength [dict get $spare_ties 1]] high and [llength [dict get $spare_ties 0]] low"
}

proc tie_net {value beside} {
  set tie_pin [expr {$value ? "H" : "L"}]
  if {$::mode == "cells"} {
    set master_text [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
    set tie [odb::dbInst_create $::block [$::db findMaster $master_text] "reset_eco_tie$::count"]
    if {$tie == "NULL"} {
      fail 913 "cannot create reset_eco_tie$::count ($master_text)"
    }
    set net [odb::dbNet_create $::block "reset_eco_tie${::count}_net"]
    incr ::count
    [$tie findITerm $tie_pin] connect $net
    touch $net
    $tie setLocation {*}[$beside getLocation]
    $tie setPlacementStatus PLACED
    lappend ::new_insts $tie
    return [list $net $tie]
  }
  set best ""
  foreach tie [dict get $::spare_ties $value] {
    set net [[$tie findITerm $tie_pin] getNet]
    if {$value && $net != "NULL" && ![dict exists $::opened [$tie getName]]} {
      continue
    }
    if {!$value && $net == "NULL"} {
      continue
    }
    if {$best == "" || [distance $tie $beside] < [distance $best $beside]} {
      set best $tie
    }
  }
  if {$best == ""} {
    fail 916 "no free spare tie of value $value beside [$beside getName]"
  }
  set output [$best findITerm $tie_pin]
  set net [$output getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block "reset_eco_tie${::count}_net"]
    incr ::count
    attach $output $net
    dict set ::opened [$best getName] 1
  }
  return [list $net $best]
}

# The copy of a split gate: the same cell, or in metal mode a free spare that makes the gate's
# function with the reset input at its value. A spare is free while its output is open and every
# input is on its cluster's low tie.
set spare_functions {
  AND3 {C 1} {AO21x1 {A1 A A2 B B low}}
  AND3 {B 1} {AO21x1 {A1 A A2 C B low}}
  AND3 {A 1} {AO21x1 {A1 B A2 C B low}}
  OA21 {B 1} {AO21x1 {A1 A1 A2 high B A2}}
  AOI21 {B 0} {NAND2x1 {A A1 B A2}}
}

proc free_spare {master_text beside} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match ${master_text}_* [master_name $inst]]} {
      continue
    }
    if {[[$inst findITerm Y] getNet] != "NULL" || [dict exists $::taken [$inst getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] == "NULL" || ![string match spare_*_low [[$iterm getNet] getName]])} {
        set free 0
      }
    }
    if {$free && ($best == "" || [distance $inst $beside] < [distance $best $beside])} {
      set best $inst
    }
  }
  if {$best == ""} {
    fail 932 "no free spare $master_text beside [$beside getName]"
  }
  dict set ::taken [$best getName] 1
  return $best
}
set taken {}

proc gate_copy {inst pin value} {
  if {$::mode == "cells"} {
    set copy [odb::dbInst_create $::block [$inst getMaster] "reset_eco_gate$::count"]
    if {$copy == "NULL"} {
      fail 933 "cannot create a copy of [$inst getName]"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] != $pin} {
        attach [$copy findITerm [[$iterm getMTerm] getName]] [$iterm getNet]
      }
    }
    lassign [tie_net $value $inst] tie_net tie
    attach [$copy findITerm $pin] $tie_net
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    lappend ::new_insts $copy
    return $copy
  }
  regexp {^([A-Z]+[0-9]*)x} [master_name $inst] -> function
  set recipe ""
  foreach {kind tied made} $::spare_functions {
    if {$kind == $function && $tied == [list $pin $value]} {
      set recipe $made
    }
  }
  if {$recipe == ""} {
    fail 934 "no spare recipe for [master_name $inst] with $pin at $value"
  }
  lassign $recipe spare_master pins
  set spare [free_spare $spare_master $inst]
  foreach {spare_pin source} $pins {
    switch -- $source {
      low {
      }
      high {
        attach [$spare findITerm $spare_pin] [lindex [tie_net 1 $spare] 0]
      }
      default {
        attach [$spare findITerm $spare_pin] [[$inst findITerm $source] getNet]
      }
    }
  }
  return $spare
}

dict for {key entry} $edits {
  lassign $entry inst pin reset_net value served roots
  if {[llength $roots] == 0} {
    lassign [tie_net $value $inst] tie_net tie
    attach [$inst findITerm $pin] $tie_net
    note 914 "$key: [$reset_net getName] to [$tie getName] ([master_name $tie]), [um [distance $tie $inst]] um away"
    continue
  }
  set copy [gate_copy $inst $pin $value]
  set copy_net [odb::dbNet_create $block "reset_eco_gate${count}_y"]
  incr count
  attach [$copy findITerm [output_pin $copy]] $copy_net
  foreach root $roots {
    attach $root $copy_net
  }
  note 935 "$key: [$copy getName] ([master_name $copy]), [um [distance $copy $inst]] um away, drives [llength $roots] loads on the way to the targets"
}
note 918 "[dict size $edits] gates changed, [llength $new_insts] cells added, [dict size $touched] nets touched"

# PLACEMENT
# New ties are legalized with every other cell locked, after the fill around them is taken out.
set fill_masters $::env(FILL_CELLS)
set removed_fill 0
if {[llength $new_insts] > 0} {
  set fill {}
  foreach cell [$block getInsts] {
    if {[master_name $cell] in $fill_masters} {
      lappend fill $cell
    }
  }
  set margin [expr {2 * $dbu}]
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
        odb::dbInst_destroy $cell
        incr removed_fill
      } else {
        lappend kept $cell
      }
    }
    set fill $kept
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  note 919 "$removed_fill fill cells taken out around the new ties"
}

# ROUTING
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note 920 "[dict size $touched] nets routed again: [lsort [dict keys $touched]]"
if {[llength $new_insts] > 0} {
  filler_placement $fill_masters
}
global_connect
global_route -end_incremental -congestion_report_file $eco_dir/reset_eco_congestion.rpt
detailed_route -output_drc $eco_dir/reset_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
if {![design_is_routed]} {
  fail 921 "nets are left unrouted"
}

# CHECK OF THE EDIT
# No target cone keeps an input on the core reset.
foreach {target iterm} $targets {
  set seen {}
  set found [reset_inputs [$iterm getNet] seen]
  if {[llength $found] != 0} {
    fail 922 "the cone of $target still has [llength $found] inputs on the core reset"
  }
}
note 923 "[expr {[llength $targets] / 2}] target cones have no input on the core reset"

# TIMING AFTER
extract reset_eco_after
set worst_after [worst_slacks after]
set setup_after [lindex $worst_after 0]
set hold_after [tcl::mathfunc::min [lindex $worst_after 1] [lindex $worst_after 3] [lindex $worst_after 5] [lindex $worst_after 7]]
foreach before $worst_before after $worst_after {
  if {$after < 0 && $after < $before} {
    fail 924 [format "a scene's worst slack fell from %.2f to %.2f ps" $before $after]
  }
}
note 925 [format "worst setup at SS %.2f ps before and %.2f after, worst hold over the scenes %.2f after" \
  [lindex $worst_before 0] $setup_after $hold_after]

# CHANGES
# Fill is counted apart, since the filler placement names its cells again.
if {$mode == "metal"} {
  check_changes [compare_layouts $start_state [layout_state $block] $touched] {}
} else {
  set added 0
  set removed 0
  set resized 0
  set moved 0
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set names $name 1
    if {[master_name $inst] in $fill_masters} {
      continue
    }
    if {![dict exists $start_insts $name]} {
      incr added
      continue
    }
    lassign [dict get $start_insts $name] master location orient status
    if {$master != [master_name $inst]} {
      incr resized
      note 926 "resized $name"
    }
    if {$location != [$inst getLocation] || $orient != [$inst getOrient]} {
      incr moved
      note 926 "moved $name"
    }
  }
  dict for {name state} $start_insts {
    if {[lindex $state 0] ni $fill_masters && ![dict exists $names $name]} {
      incr removed
      note 926 "removed $name"
    }
  }
  note 927 "cells_added $added cells_removed $removed cells_resized $resized cells_moved $moved nets_rerouted [dict size $touched] fill_taken_out $removed_fill"
  if {$added != [llength $new_insts] || $removed || $resized || $moved} {
    fail 928 "cells other than the new ties were added, removed, resized or moved"
  }
}

orfs_write_db $eco_dir/6_1_fill.odb
write_sdc -mode func -no_timestamp $eco_dir/6_1_fill.sdc
close $report
