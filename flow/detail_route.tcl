set corners {SS FF}
set ::clock_tree_built 1
set previous_db build/global_route.odb
source flow/load.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route -output_drc build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file build/reports/antennas.txt

# Every gap in the rows gets a filler cell. Decaps would need routing
# clearance, so only plain fillers are placed after routing.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# The final database, written before any extraction
file mkdir build/final
write_db build/final/fulmar_mudl.odb
write_def build/final/fulmar_mudl.def
write_verilog build/final/fulmar_mudl.v
