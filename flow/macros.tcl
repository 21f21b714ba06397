set previous_db build/floorplan.odb
source flow/load.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set y1 [ord::dbu_to_microns [$core yMax]]

# Every macro's signal pins are on its west edge, so macros face each other
# in pairs across a logic channel: the left one mirrored (MY), the right one
# as drawn (R0). Neighbouring pairs abut back to back.
set channel 14.04
set west_strip 16.2
set staging_strip 36.18
set keepout 1.08

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# A macro's footprint rounded up to whole sites and rows, plus one site
# across, so that neighbours never overlap after snapping to the grid
proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  return [list [expr {(ceil($width / 0.054) + 1) * 0.054}] [expr {ceil($height / 0.27) * 0.27}]]
}

# Queue cluster: eight columns of two along the south edge, west of the banks
set queues [instances_of fakeregfile_64x64]
lassign [master_size fakeregfile_64x64] queue_width queue_height
set queue_pair [expr {2 * $queue_width + $channel}]
set queue_x0 [expr {$x0 + $west_strip}]
set index 0
foreach name $queues {
  set column [expr {$index / 2}]
  set row [expr {$index % 2}]
  set pair_x [expr {$queue_x0 + ($column / 2) * $queue_pair}]
  if {$column % 2 == 0} {
    set x $pair_x
    set orientation MY
  } else {
    set x [expr {$pair_x + $queue_width + $channel}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x [expr {$y0 + $row * $queue_height}]] -orientation $orientation
  incr index
}

# Payload banks: two facing pairs along the south edge, against the staging strip
set banks [instances_of fakeram_256x128]
lassign [master_size fakeram_256x128] bank_width bank_height
set bank_pair [expr {2 * $bank_width + $channel}]
set bank_x0 [expr {$x1 - $staging_strip - 2 * $bank_pair}]
set index 0
foreach name $banks {
  set pair_x [expr {$bank_x0 + ($index / 2) * $bank_pair}]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $pair_x $y0] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$pair_x + $bank_width + $channel}] $y0] -orientation R0
  }
  incr index
}

# Tables along the north edge in the north-west: bitmap and station table
# face each other, and the sequence table, back to back with the station
# table, faces east toward the replicator.
set bitmap [instances_of fakeram7_64x256]
set station [instances_of fakeram_256x64]
set sequence [instances_of fakeram7_256x32]
lassign [master_size fakeram7_64x256] bitmap_width bitmap_height
lassign [master_size fakeram_256x64] station_width station_height
lassign [master_size fakeram7_256x32] sequence_width sequence_height
set table_x0 [expr {$x0 + $west_strip}]
set station_x [expr {$table_x0 + $bitmap_width + $channel}]
place_macro -macro_name $bitmap -location [list $table_x0 [expr {$y1 - $bitmap_height}]] -orientation MY
place_macro -macro_name $station -location [list $station_x [expr {$y1 - $station_height}]] -orientation R0
place_macro -macro_name $sequence -location [list [expr {$station_x + $station_width}] [expr {$y1 - $sequence_height}]] -orientation MY

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}

# Keep-out around every macro, then taps. The tap cell also serves as the
# end cap, so the short rows in the channels get a tap at each end.
cut_rows -halo_width_x $keepout -halo_width_y $keepout
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db build/macros.odb
