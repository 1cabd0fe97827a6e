set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set ::die_width [expr {double([$die xMax]) / $dbu}]
set ::die_height [expr {double([$die yMax]) / $dbu}]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Pins stand on slots of four routing tracks along each edge.
set ::pin_slot 0.192
set ::pin_layer(west) M4
set ::pin_layer(east) M4
set ::pin_layer(north) M5
set ::pin_layer(south) M5
set ::pin_edge_length(west) $::die_height
set ::pin_edge_length(east) $::die_height
set ::pin_edge_length(north) $::die_width
set ::pin_edge_length(south) $::die_width
foreach edge {west east north south} {
  set ::pin_used($edge) {}
}

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc lane_bits {prefix fields width lane} {
  set bits {}
  foreach field $fields {
    for {set i 0} {$i < $width} {incr i} {
      lappend bits "${prefix}${field}\[[expr {$lane * $width + $i}]\]"
    }
  }
  return $bits
}

proc place_on_slot {edge name slot} {
  set position [expr {$slot * $::pin_slot}]
  switch $edge {
    west { set location [list 0 $position] }
    east { set location [list $::die_width $position] }
    north { set location [list $position $::die_height] }
    south { set location [list $position 0] }
  }
  if {[[ord::get_db_block] findBTerm $name] == "NULL"} {
    utl::error FLW 910 "Port $name is not in the netlist."
  }
  place_pin -pin_name $name -layer $::pin_layer($edge) -location $location -force_to_die_boundary
  lappend ::pin_used($edge) $slot
}

# Places pins in list order with a stride of slots, centred as near to a position as the free
# slots allow, and moving the whole group so that it stays contiguous.
proc place_group {edge names centre {stride 1}} {
  set count [llength $names]
  set span [expr {($count - 1) * $stride}]
  set wanted [expr {round($centre / $::pin_slot - $span / 2.0)}]
  set last_slot [expr {int($::pin_edge_length($edge) / $::pin_slot) - 2}]
  for {set shift 0} {$shift <= $last_slot} {incr shift} {
    foreach start [list [expr {$wanted + $shift}] [expr {$wanted - $shift}]] {
      if {$start < 2 || $start + $span > $last_slot} {
        continue
      }
      set free 1
      for {set i 0} {$i < $count} {incr i} {
        if {[lsearch -exact $::pin_used($edge) [expr {$start + $i * $stride}]] >= 0} {
          set free 0
          break
        }
      }
      if {$free} {
        for {set i 0} {$i < $count} {incr i} {
          place_on_slot $edge [lindex $names $i] [expr {$start + $i * $stride}]
        }
        return
      }
    }
  }
  utl::error FLW 911 "No room on the $edge edge for [lindex $names 0] and the rest of its group."
}

set bin_fields {x_i x_q y_i y_q}
set lane0_band [expr {$core_lly + 0.75 * $core_height}]
set lane1_band [expr {$core_lly + 0.25 * $core_height}]
set centre_line [expr {$core_lly + 0.5 * $core_height}]

# WEST: BINS FROM THE FFT
# Edges run south to north, so lane 0 (the north band) takes the reversed list.
place_group west [lreverse [lane_bits fft_ $bin_fields 10 0]] $lane0_band 3
place_group west [lreverse [lane_bits fft_ $bin_fields 10 1]] $lane1_band 3
place_group west {fft_start fft_valid} $centre_line

# EAST: BINS TO THE IFFT
place_group east [lreverse [lane_bits ifft_ $bin_fields 10 0]] $lane0_band 3
place_group east [lreverse [lane_bits ifft_ $bin_fields 10 1]] $lane1_band 3
place_group east {ifft_valid} $centre_line

# NORTH: SLOPE AND ERROR BINS
# The slope feeds the phase accumulators in the west; the error bins feed the delay buffers
# and both tap unit columns, which straddle the tap macros.
place_group north [concat slope_valid [bus_bits slope_value 16]] [expr {$core_llx + 0.15 * $core_width}] 2
set error_pins {err_valid err_start}
foreach lane {0 1} {
  set error_pins [concat $error_pins [lane_bits err_ $bin_fields 8 $lane]]
}
place_group north $error_pins [expr {$core_llx + 0.45 * $core_width}] 2

# SOUTH: CLOCKS, RESETS, REGISTER PORT, SCAN
place_group south {core_clk} [expr {$::die_width / 2.0}]
place_group south {core_rst_n} [expr {$::die_width / 2.0 - 1.0}]
place_group south {scan_en} [expr {$::die_width / 2.0 + 1.0}]
set register_centre [expr {$core_llx + 0.3 * $core_width}]
set register_pins [concat cfg_clk cfg_rst_n reg_req reg_we [bus_bits reg_addr 12] [bus_bits reg_wdata 32] \
  reg_ack [bus_bits reg_rdata 32]]
place_group south $register_pins $register_centre

# Each chain has a stripe of the core, west to east, and its two pins at the foot of it.
# Chain 15 starts with the cfg_clk flops, so it takes the stripe under the register port.
set stripe_width [expr {$core_width / 16.0}]
set register_stripe [expr {int(($register_centre - $core_llx) / $stripe_width)}]
set chain 0
for {set stripe 0} {$stripe < 16} {incr stripe} {
  if {$stripe == $register_stripe} {
    set stripe_chain 15
  } else {
    set stripe_chain $chain
    incr chain
  }
  set stripe_centre [expr {$core_llx + ($stripe + 0.5) * $stripe_width}]
  place_group south [list "scan_in\[$stripe_chain\]" "scan_out\[$stripe_chain\]"] $stripe_centre 2
}

# Every port must have a pin by now.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] == "NONE" || [$bterm getFirstPinPlacementStatus] == "UNPLACED"} {
    utl::error FLW 912 "Port [$bterm getName] has no pin."
  }
}
