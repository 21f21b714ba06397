set mode func
set previous_db build/detail_place.odb
source flow/load.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Path groups for reading, by where paths start and end
set srams [get_cells -filter "ref_name =~ fake*" *]
group_path -name sram_read -from $srams
group_path -name sram_write -to $srams
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]

set report build/reports/timing.txt
set out [open $report w]
puts $out "After detailed placement, func mode: SS corner, 5% OCV (10% on the SRAMs), placement parasitics, ideal clocks"
close $out

report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Unconstrained endpoints and other holes in the constraints
check_setup -verbose >> $report
