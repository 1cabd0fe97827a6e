set block [ord::get_db_block]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, where the M5 that the tree runs on has 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# Each macro clock pin is driven by its own wrapper gate. The pins are taken off while the tree is
# built, so that the gates are balanced as sinks of the register tree instead of heading a macro
# tree clocked well apart from the registers. The post-tree hook joins them again. The gates are
# sized up first, because an x1 gate gave the macro clock pin 600 ps of slew at SS.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
set ::sram_clock_pins {}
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
    }
  }
}
# The four tap register files have a write and a read clock, the four delay SRAMs one clock.
if {[llength $::sram_clock_pins] != 12} {
  utl::error FLW 951 "Found [llength $::sram_clock_pins] macro clock pins behind wrapper gates, not 12."
}
utl::info FLW 952 "[llength $::sram_clock_pins] SRAM clock pins held off the tree."
