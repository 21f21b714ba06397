# Fulmar-MUDL timing constraints (ps, fF)

# Mode
# The mode files set func or shift. The flow's own stages read this file
# alone and get func timing with scan_en left free, so that the placer and
# the repair steps also see the scan shift paths.
if {![info exists mode]} {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "unknown mode $mode"
}

if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1176
}
set reg_period 10000

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# reg_clk
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 300 [get_clocks reg_clk]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} elseif {$mode eq "flow"} {
  # Until then the flow assumes the insertion delay that the tree must meet
  # at SS (280 ps), so the placer already sees what it costs the ports timed
  # at the die edge.
  set_clock_latency 280 [get_clocks core_clk]
}

# Test inputs
if {$mode eq "func"} {
  # Functional mode: no scan shift and no reset bypass.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the reset synchronizers are in use.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode: every scan flop takes its scan input and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: the reset pins drive the domains directly, bypassing the synchronizers.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Flow timing: the reset bypass stays off, while scan_en is left free below.
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM views are typical only, so their arcs take a wider derate.
foreach master {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# DMA stream
set dma_inputs [get_ports {dma_tvalid dma_tdata* dma_tkeep* dma_tlast dma_tuser_group* dma_tuser_ac*}]
set dma_outputs [get_ports dma_tready]
set_input_delay {*}$core_outside -max 530 $dma_inputs
set_input_delay {*}$core_outside -min 0 $dma_inputs
set_output_delay {*}$core_outside -max 530 $dma_outputs
set_output_delay {*}$core_outside -min 0 $dma_outputs

# PHY plan and data, timed at the die edge in func
set phy_inputs [get_ports {phy_plan_req phy_req_valid phy_req_user*}]
set phy_outputs [get_ports {phy_plan_valid phy_plan_last phy_plan_symbols* phy_plan_user* phy_plan_sta* phy_plan_ru* phy_plan_mcs* phy_plan_length* phy_rsp_*}]
if {$mode eq "shift"} {
  set phy_outside $core_outside
} elseif {$mode eq "flow" && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
  # The assumed insertion delay is on chip only: the PHY's edge has none.
  set phy_outside [list -clock core_clk -network_latency_included]
} else {
  set phy_outside [list -clock core_clk]
}
set_input_delay {*}$phy_outside -max 650 $phy_inputs
set_input_delay {*}$phy_outside -min 0 $phy_inputs
set_output_delay {*}$phy_outside -max 650 $phy_outputs
set_output_delay {*}$phy_outside -min 0 $phy_outputs

# Completions
set cpl_inputs [get_ports cpl_ready]
set cpl_outputs [get_ports {cpl_valid cpl_data*}]
set_input_delay {*}$core_outside -max 470 $cpl_inputs
set_input_delay {*}$core_outside -min 0 $cpl_inputs
set_output_delay {*}$core_outside -max 470 $cpl_outputs
set_output_delay {*}$core_outside -min 0 $cpl_outputs

# Register port
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max 4000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Scan ports
# Chains 0 to 15 shift on core_clk and chain 16 on reg_clk. They take 30% of
# the period in and out, which is 3.0 ns of the 10 ns shift period.
set scan_budget [expr {0.3 * $core_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$reg_outside -max [expr {0.3 * $reg_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$reg_outside -max [expr {0.3 * $reg_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[16]}]

if {$mode eq "flow"} {
  # scan_en changes only between shift and capture, with both clocks at the
  # 10 ns shift period, and is held at 0 in the func mode. The flow gives
  # its tree the shift mode's budget, 30% of 10 ns in and the rest of that
  # cycle to its loads, which at the flow's core_clk period is an input
  # delay of 3000 - (10000 - 1176) = -5824 ps. Timed within one 1176 ps
  # cycle instead, the tree to its 20,000 loads missed by 89 ps and
  # took the setup repair's effort from the functional paths.
  set shift_period 10000
  set scan_en_delay [expr {0.3 * $shift_period - ($shift_period - $core_period)}]
  set_input_delay {*}$core_outside -max $scan_en_delay [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
  # Its reg_clk loads, chain 16's scan enables and the reg_clk clock gates,
  # get the same budget against reg_clk, whose period is the shift period.
  set_input_delay {*}$reg_outside -max [expr {0.3 * $reg_period}] -add_delay [get_ports scan_en]
  set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]
  # Each arrival times the loads of its own clock. The tester moves scan_en
  # once for both clocks, at the one shift period, so an arrival checked
  # against the other clock's edges in this mode's periods is no real path.
  set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
  set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
}

# Resets
# Each reset pin feeds its domain's two-flop synchronizer (and, in shift
# mode, the domain directly), so it is an asynchronous input bounded by one
# period of its own clock, with no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# Asynchronous reset pin of the core domain: no hold relation to any clock.
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $reg_period -from [get_ports reg_rst_n]
# Asynchronous reset pin of the register domain: no hold relation to any clock.
set_false_path -hold -from [get_ports reg_rst_n]
if {$mode eq "flow"} {
  # The flow's check_setup counts only clocked arrivals as constrained, so
  # there the reset pins also start at the clock edge. The bounds above
  # still decide their timing.
  set_input_delay -clock core_clk 0 [get_ports core_rst_n]
  set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
}

# Register port crossing
# The request and acknowledge levels cross through two-flop synchronizers,
# and the access and the read data are held stable while the handshake is
# open, so these are the only registers that capture from the other clock.
set reg_to_core [get_pins {
  u_reg_port.u_request_sync.stage1*/D
  u_reg_port.cfg_we*/D
  u_reg_port.cfg_addr*/D
  u_reg_port.cfg_wdata*/D
}]
set core_to_reg [get_pins {
  u_reg_port.u_acknowledge_sync.stage1*/D
  u_reg_port.reg_rdata*/D
}]

# Register port crossing from reg_clk: bounded by one core_clk period, since
# the held access must be stable before the synchronized request arrives.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to $reg_to_core
# Register port crossing from reg_clk: asynchronous, so it has no hold relation.
set_false_path -hold -from [get_clocks reg_clk] -to $reg_to_core
# Register port crossing from core_clk: bounded by one core_clk period, since
# the held read data must be stable before the synchronized acknowledge arrives.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to $core_to_reg
# Register port crossing from core_clk: asynchronous, so it has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to $core_to_reg
