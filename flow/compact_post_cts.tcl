# LVT CLOCK GATES
# A gate's enable that reads under the margin at SS once the tree is built gets the LVT gate of
# the same footprint, which cuts the enable's setup by about 15 ps. Synthesis keeps the RTL's RVT
# gates, and repair may not touch any clock gate, so the swap is made here, ahead of repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set gate_margin $::env(COMPACT_GATE_MARGIN)
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(ICG\w+)_ASAP7_75t_R$} $master_name -> footprint]} {
    continue
  }
  set path [lindex [find_timing_paths -to [get_pins [$inst getName]/ENA] -path_delay max] 0]
  if {$path == "" || [get_property $path slack] >= $gate_margin} {
    continue
  }
  set slack [get_property $path slack]
  set lvt_master [[ord::get_db] findMaster ${footprint}_ASAP7_75t_L]
  if {$lvt_master == "NULL" || ![$inst swapMaster $lvt_master]} {
    utl::error FLW 961 "[$inst getName] cannot take ${footprint}_ASAP7_75t_L."
  }
  utl::info FLW 962 [format "%s: enable slack %.1f ps, now %s." [$inst getName] $slack [$lvt_master getName]]
  incr swapped
}
utl::info FLW 963 "$swapped clock gates swapped to LVT with enables under $gate_margin ps."

source [file join [file dirname [info script]] post_cts.tcl]
