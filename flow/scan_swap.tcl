set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
set swapped 0
set asynchronous 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQN} $master_name]} {
    incr asynchronous
    continue
  }
  if {[regexp {^DFFHQx4|^DFFL} $master_name]} {
    utl::error FLW 920 "[$inst getName] is a $master_name, which has no scan twin."
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }

  # The odb refuses swapMaster between masters with different pins, so the scan twin is built
  # anew under the same name and the plain flop removed. SI stays open until the stitching.
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

utl::info FLW 921 "Scan swap: $swapped flops now scan flops, $asynchronous asynchronous flops left out."
