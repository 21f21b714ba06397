source flow/load.tcl

# Outline
set margin $::env(CORE_MARGIN)
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Synthesis buffers go; repair after placement sizes the nets afresh. Each
# tie output gets its own cell.
remove_buffers
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# Scan pins
# Chain N of core_clk runs in the Nth of 16 vertical stripes and starts and
# ends at the north edge above it. The reg_clk chain (16) sits by the
# register port in the north-west corner.
set north [expr {$margin + $core_height + $margin}]
set stripe [expr {$core_width / 16.0}]
set excluded {}
for {set chain 0} {$chain <= 16} {incr chain} {
  if {$chain < 16} {
    set center [expr {$margin + ($chain + 0.5) * $stripe}]
  } else {
    set center [expr {$margin + 3.0}]
  }
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$center - 1.0}] $north] -pin_size {0.072 0.288} -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$center + 1.0}] $north] -pin_size {0.072 0.288} -force_to_die_boundary
  lappend excluded -exclude top:[expr {$center - 2.0}]-[expr {$center + 2.0}]
}

# PHY pins, spread over the whole east edge
# Their registers are placed beside them, so packing the 160 pins into the
# stretch nearest the logic would crowd those registers into one bin. In
# name order, plan ports run from the north and data ports below them.
set east [expr {$margin + $core_width + $margin}]
set phy_ports [lsort -dictionary [lmap port [get_ports phy_*] {get_name $port}]]
set phy_pitch [expr {($core_height - 4.0) / [llength $phy_ports]}]
set index 0
foreach name $phy_ports {
  set y [expr {$margin + $core_height - 2.0 - ($index + 0.5) * $phy_pitch}]
  set y [expr {round($y / 0.048) * 0.048}]
  place_pin -pin_name $name -layer M4 -location [list $east $y] -pin_size {0.288 0.072} -force_to_die_boundary
  incr index
}

# Other signal pins by interface
set west_split [expr {$margin + 0.68 * $core_height}]
set_io_pin_constraint -region left:0-$west_split -pin_names [get_ports {dma_*}]
set_io_pin_constraint -region left:$west_split-* -pin_names [get_ports {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}]
set north_third [expr {$margin + $core_width / 3.0}]
set_io_pin_constraint -region top:0-$north_third -pin_names [get_ports {cpl_*}]
set_io_pin_constraint -region top:$north_third-[expr {2.0 * $north_third}] -pin_names [get_ports {core_clk reg_clk core_rst_n reg_rst_n test_mode scan_en}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$excluded

write_db build/floorplan.odb
