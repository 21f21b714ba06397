# Payload bank 1 mirrored in place, so its pins face the back of bank 2 and
# not the channel that it shares with bank 0
read_db build/detail_place.odb

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [$inst getName]
  }
}
set bank [[ord::get_db_block] findInst [lindex [lsort -dictionary $banks] 1]]
set x [[$bank getBBox] xMin]
$bank setPlacementStatus PLACED
$bank setOrient MY
lassign [$bank getLocation] origin_x origin_y
$bank setLocation [expr {$origin_x + $x - [[$bank getBBox] xMin]}] $origin_y
$bank setPlacementStatus LOCKED

write_db build/misplaced_macro.odb
