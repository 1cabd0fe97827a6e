# Every instance with its master, place and orientation, and every net with its routed length in
# database units, one line each and sorted, so that two databases compare by one checksum.
read_db $::env(FINGERPRINT_DB)
set block [ord::get_db_block]

set lines {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  lappend lines "inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    set length 0
  } else {
    set length [$wire getLength]
  }
  lappend lines "net [$net getName] $length"
}

set out [open $::env(FINGERPRINT_OUT) w]
puts $out [join [lsort $lines] "\n"]
close $out
utl::info FLW 990 "Fingerprint: [llength [$block getInsts]] instances and [llength [$block getNets]] nets written."
