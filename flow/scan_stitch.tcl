set block [ord::get_db_block]
set db [ord::get_db]

# FIRST PLACEMENT
# All pins are fixed, so the flow skips its placement without pins. The chains are ordered by a
# plain placement of their own; the timing-driven placement that follows starts afresh.
set placed_count 0
set movable_count 0
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    incr movable_count
    if {[$inst isPlaced]} {
      incr placed_count
    }
  }
}
if {$placed_count < $movable_count / 2} {
  global_placement -density [place_density_with_lb_addon] -skip_routability
}

# CLOCK DOMAINS
# A flop's domain is the port its clock comes from, through buffers, inverters and clock gates.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    if {[info exists ::clock_port($net)]} {
      return $::clock_port($net)
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        set ::clock_port($net) [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      break
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 940 "The clock of [[$iterm getInst] getName] comes from no clock port."
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    set ::domain($inst) [clock_port_of [$inst findITerm CLK]]
  }
}

proc centre_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops that capture from the other clock domain within a few gates (synchronizer first stages
# among them) must not end a chain.
proc captures_other_domain {inst} {
  set own $::domain($inst)
  set nets [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 6 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      set driver [driver_of $net]
      if {$driver == "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[info exists ::domain($source)]} {
        if {$::domain($source) != $own} {
          return 1
        }
        continue
      }
      if {[[$source getMaster] isBlock] || [regexp {^(DFF|DLL|DHL)} [[$source getMaster] getName]]} {
        continue
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal] && [$input getNet] != "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# CHAIN LENGTHS
set chain_count 16
set lockup_chain 15
set cfg_flops {}
set core_flops {}
foreach inst $scan_flops {
  switch $::domain($inst) {
    cfg_clk { lappend cfg_flops $inst }
    core_clk { lappend core_flops $inst }
    default { utl::error FLW 941 "[$inst getName] is clocked by $::domain($inst), which no chain takes." }
  }
}
set total [llength $scan_flops]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length($chain) [expr {$base + ($chain < $extra ? 1 : 0)}]
}
if {[llength $cfg_flops] > $length($lockup_chain)} {
  utl::error FLW 942 "[llength $cfg_flops] cfg_clk flops do not fit in chain $lockup_chain of $length($lockup_chain)."
}

# CHAIN ORDER
# Chains take stripes of core flops by x, in the order of their scan_in pins along the south
# edge. Each chain climbs the west half of its stripe and comes down the east half.
set pin_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend pin_order [list $chain [lindex [centre_of [$block findBTerm "scan_in\[$chain\]"]] 0]]
}
set pin_order [lsort -real -index 1 $pin_order]

set core_by_x {}
foreach inst $core_flops {
  lappend core_by_x [concat $inst [centre_of $inst]]
}
set core_by_x [lsort -integer -index 1 $core_by_x]

set start 0
foreach entry $pin_order {
  set chain [lindex $entry 0]
  set count $length($chain)
  if {$chain == $lockup_chain} {
    set count [expr {$count - [llength $cfg_flops]}]
  }
  set stripe [lrange $core_by_x $start [expr {$start + $count - 1}]]
  incr start $count
  set half [expr {[llength $stripe] / 2}]
  set climb [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set descend [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
  set order($chain) {}
  foreach item [concat $climb $descend] {
    lappend order($chain) [lindex $item 0]
  }
}

# The cfg_clk flops go first in chain 15, nearest first from its scan_in pin.
set cfg_order {}
set remaining $cfg_flops
lassign [centre_of [$block findBTerm "scan_in\[$lockup_chain\]"]] here_x here_y
while {[llength $remaining] > 0} {
  set best_index 0
  set best_distance -1
  set index 0
  foreach inst $remaining {
    lassign [centre_of $inst] x y
    set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_index $index
    }
    incr index
  }
  set inst [lindex $remaining $best_index]
  lappend cfg_order $inst
  set remaining [lreplace $remaining $best_index $best_index]
  lassign [centre_of $inst] here_x here_y
}

# A chain, or the cfg_clk part of chain 15 that ends on the lockup latch, that would end on a flop
# capturing from the other domain ends instead on the latest flop that does not.
proc end_safely {flops what} {
  set last [expr {[llength $flops] - 1}]
  if {$last < 0 || ![captures_other_domain [lindex $flops $last]]} {
    return $flops
  }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {![captures_other_domain [lindex $flops $index]]} {
      set end_flop [lindex $flops $last]
      lset flops $last [lindex $flops $index]
      lset flops $index $end_flop
      return $flops
    }
  }
  utl::error FLW 943 "$what has no flop that may end it."
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order($chain) [end_safely $order($chain) "Chain $chain"]
}
set cfg_order [end_safely $cfg_order "The cfg_clk part of chain $lockup_chain"]

# STITCH
proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [$bterm getBlock] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Removes buffers and tie cells left driving nothing, and their nets.
proc remove_dead_driver {net} {
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [driver_of $net]
    if {$loads > 0 || $driver == "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      return
    }
    set upstream NULL
    set input [$inst findITerm A]
    if {$input != "NULL"} {
      set upstream [$input getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements {}
  if {$chain == $lockup_chain} {
    foreach inst $cfg_order {
      lappend elements [list $inst flop]
    }
    lappend elements [list lockup latch]
  }
  foreach inst $order($chain) {
    lappend elements [list $inst flop]
  }

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set previous_net [port_net $in_port]
  set previous_inst NULL
  set flop_count [llength $order($chain)]
  if {$chain == $lockup_chain} {
    incr flop_count [llength $cfg_order]
  }
  puts $chain_file "chain $chain [$in_port getName] [$out_port getName] length $flop_count"
  foreach element $elements {
    lassign $element inst kind
    if {$kind == "latch"} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      set latch_output [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_output
      lassign [centre_of $previous_inst] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set previous_net $latch_output
      puts $chain_file "  [$latch getName] latch cfg_clk"
      continue
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net == "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
      [$inst findITerm QN] connect $previous_net
    }
    set previous_inst $inst
    puts $chain_file "  [$inst getName] flop $::domain($inst)"
  }

  set tie_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous_net
  if {$tie_net != "NULL"} {
    remove_dead_driver $tie_net
  }
}
close $chain_file

# SCAN ENABLE TREE
# Loads are clustered by halving along the longer side until a buffer drives few enough, then
# the buffers are clustered the same way, up to the port. The tree is dont_touch, so that
# buffer removal and repair leave it as built.
proc cluster {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set index [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [cluster [lrange $sorted $half end] $limit]]
}

set scan_enable [port_net [$block findBTerm scan_en]]
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [concat $iterm [centre_of [$iterm getInst]]]
  }
}
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_L]
set trunk_master [$db findMaster BUFx8_ASAP7_75t_L]
set level 0
set limit 24
set master $leaf_master
set buffer_count 0
set tree {}
while {[llength $loads] > 12} {
  set drivers {}
  set group_index 0
  foreach group [cluster $loads $limit] {
    set name "scan_en_l${level}_$group_index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree $buffer $net
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr group_index
    incr buffer_count
  }
  set loads $drivers
  set limit 12
  set master $trunk_master
  incr level
}

foreach object $tree {
  $object setDoNotTouch 1
}

utl::info FLW 944 "Scan: $total flops in $chain_count chains of $base to [expr {$base + ($extra > 0)}], [llength $cfg_flops] on cfg_clk, scan_en tree of $buffer_count buffers in $level levels."
