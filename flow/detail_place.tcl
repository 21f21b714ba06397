set previous_db build/global_place.odb
source flow/load.tcl

detailed_placement

# Setup repair on the legal placement, then legalize what it moved
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Every cell on the supply, and every endpoint constrained
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement
if {![check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  error "check_setup found unconstrained endpoints, unclocked registers or loops"
}

write_db build/detail_place.odb
