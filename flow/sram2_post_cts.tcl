set block [ord::get_db_block]

# MACRO CLOCK GATES
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
foreach name $::macro_gates {
  if {![[$block findInst $name] swapMaster $gate_master]} {
    utl::error FLW 976 "$name cannot take [$gate_master getName]."
  }
}
utl::info FLW 977 "[llength $::macro_gates] macro clock gates sized to [$gate_master getName]."

# LVT CLOCK GATES
# The tree is built with the LVT gates already in place, so here an RVT gate whose enable reads
# under the margin at SS is only reported; an LVT gate under it is left to repair. In a round of
# make sram2-gate-rounds the RVT ones are written for the next tree and the hook stops; in the
# flow any of them fails it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set gate_margin $::env(COMPACT_GATE_MARGIN)
set under {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^ICG} $master_name] || [lsearch -exact $::macro_gates [$inst getName]] >= 0} {
    continue
  }
  set path [lindex [find_timing_paths -to [get_pins [$inst getName]/ENA] -path_delay max] 0]
  if {$path eq "" || [get_property $path slack] >= $gate_margin} {
    continue
  }
  utl::info FLW 978 [format "%s (%s): enable slack %.1f ps, under %s ps." [$inst getName] $master_name \
    [get_property $path slack] $gate_margin]
  if {[string match *_ASAP7_75t_R $master_name]} {
    lappend under [$inst getName]
  }
}

if {[info exists ::env(SRAM2_GATE_ROUND)] && $::env(SRAM2_GATE_ROUND) ne ""} {
  set file [open $::env(SRAM2_GATE_ROUND) w]
  foreach name $under {
    puts $file $name
  }
  close $file
  utl::info FLW 979 "[llength $under] RVT clock gates under $gate_margin ps written to $::env(SRAM2_GATE_ROUND)."
  return
}
if {[llength $under] > 0} {
  utl::error FLW 980 "[llength $under] RVT clock gates read under $gate_margin ps on the final tree; run make sram2-gate-rounds."
}
utl::info FLW 981 "No RVT clock gate reads under $gate_margin ps on the final tree."

source [file join [file dirname [info script]] post_cts.tcl]
