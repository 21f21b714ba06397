set corners {SS FF}
set ::clock_tree_built 1
set previous_db build/cts.odb
source flow/load.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Each layer keeps a quarter of its tracks for the detailed router
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_iterations 100 -congestion_report_file build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routed wires, then legalize and reroute what moved
repair_design
# Hold is repaired after the tree only. On global-route parasitics the
# resizer took a minute for every 80 of the 5,409 hold endpoints.
repair_timing -setup -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/reports/congestion_repair.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

write_db build/global_route.odb
