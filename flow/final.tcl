# Final database: fill on the database of the hold trim and its fixes
set corners {SS FF}
set ::clock_tree_built 1
set previous_db build/eco_fix.odb
source flow/load.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir build/eco

# Every gap in the rows gets a filler cell of each Vt flavor's implant, as
# filler_placement asks (DPL-0050 with LVT fillers alone). Decaps would need
# routing clearance, so only plain fillers are placed after routing.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# The final database, written before any extraction
file mkdir build/final
write_db build/final/fulmar_mudl.odb
write_def build/final/fulmar_mudl.def
write_verilog build/final/fulmar_mudl.v

# Timing on the extracted wires. Extraction drops the router's patches
# from the session, so it follows the writes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef build/eco/final.spef
foreach corner $corners {
  read_spef -corner $corner build/eco/final.spef
}
puts "Timing, final, extracted wires:"
report_tns
report_worst_slack -max
report_worst_slack -min
