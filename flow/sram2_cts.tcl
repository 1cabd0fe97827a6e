set block [ord::get_db_block]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, where the M5 that the tree runs on has 19.
set_wire_rc -clock -layer M5

# LVT CLOCK GATES
# The gates chosen on earlier trees (make sram2-gate-rounds) take the LVT cell of their footprint
# before the tree is built, so that the tree is balanced on the gates that it ends with.
set ::lvt_gates {}
if {[info exists ::env(SRAM2_LVT_GATES)] && $::env(SRAM2_LVT_GATES) ne ""} {
  set file [open $::env(SRAM2_LVT_GATES)]
  foreach line [split [read $file] "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match "#*" $name]} {
      lappend ::lvt_gates $name
    }
  }
  close $file
}
foreach name $::lvt_gates {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^(ICG\w+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> footprint]} {
    utl::error FLW 971 "$name is no RVT clock gate of this design."
  }
  set lvt_master [[ord::get_db] findMaster ${footprint}_ASAP7_75t_L]
  if {$lvt_master eq "NULL" || ![$inst swapMaster $lvt_master]} {
    utl::error FLW 972 "$name cannot take ${footprint}_ASAP7_75t_L."
  }
}
utl::info FLW 973 "[llength $::lvt_gates] clock gates take LVT before the tree."

# MACRO CLOCK PINS
# Each macro clock pin has a wrapper gate of its own. The pins are taken off while the tree is
# built, so that the gates are balanced as sinks of the register tree. The gates need x8 to drive
# a macro clock pin (an x1 gate gave it 600 ps of slew at SS), but an x8 clock pin loads the tree
# like twelve registers, and the tree was then balanced two levels deeper. The gates stand as x3
# while the tree is built, and the post-tree hook sizes them to x8 as it joins the pins again.
set expected 0
foreach macro $::env(MACRO_NAMES) {
  # Each corner's library lists the macro once.
  set clocks {}
  foreach pin [get_lib_pins -of_objects [get_lib_cells */$macro]] {
    if {[get_property $pin is_clock]} {
      dict set clocks [get_property $pin name] 1
    }
  }
  set instances 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro} {
      incr instances
    }
  }
  incr expected [expr {[dict size $clocks] * $instances}]
}

set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
set ::sram_clock_pins {}
set ::macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net == "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {![$driver isOutputSignal] || ![regexp {^ICG} [[$gate getMaster] getName]]} {
        continue
      }
      if {![$gate swapMaster $gate_master]} {
        utl::error FLW 950 "[$gate getName] cannot take [$gate_master getName]."
      }
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
      lappend ::macro_gates [$gate getName]
    }
  }
}
if {[llength $::sram_clock_pins] != $expected} {
  utl::error FLW 951 "Found [llength $::sram_clock_pins] macro clock pins behind wrapper gates, not the $expected of the macro list."
}
utl::info FLW 952 "[llength $::sram_clock_pins] SRAM clock pins held off the tree."

# REGISTER CLOCK GATES
# Behind x1 gates the tree eased its leaf slew aim to 45 ps, loaded leaves with up to 64
# registers and came out deeper. The register gates take the x3 cell of their threshold voltage.
set sized 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $::macro_gates [$inst getName]] >= 0 || ![regexp {^ICGx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
    continue
  }
  set master [[ord::get_db] findMaster ICGx3_ASAP7_75t_$vt]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    utl::error FLW 974 "[$inst getName] cannot take ICGx3_ASAP7_75t_$vt."
  }
  incr sized
}
utl::info FLW 975 "$sized register clock gates sized to x3."
