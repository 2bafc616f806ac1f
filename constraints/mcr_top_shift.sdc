# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sources this file again after clock tree synthesis, and create_clock drops propagation.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST INPUTS
# Shift holds scan_en and scan_mode high: every scan flop takes its scan input and every clock
# gate passes the clock.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set config [at_mean_arrival cfg_clk]

# Core-clock ports
# Chains 0 to 17 hold core-clock flops, and chain 18 holds the register-port flops.
set core_in [get_ports {scan_en scan_mode desc_valid desc_group* desc_handle* desc_length* desc_pkey* sb_credit*
    sb_rd_valid* sb_rd_data* axis_tready*}]
set core_out [get_ports {desc_ready free_valid free_handle* sb_ready* sb_req_valid* sb_req_handle* sb_req_beat*
    axis_tvalid* axis_tdata* axis_tkeep* axis_tlast*}]
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Register-port clock ports
set config_in [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* scan_in[18]}]
set config_out [get_ports {cfg_ack cfg_rdata* scan_out[18]}]
set_input_delay {*}$config -max 4000 $config_in
set_input_delay {*}$config -min 0 $config_in
set_output_delay {*}$config -max 4000 $config_out
set_output_delay {*}$config -min 0 $config_out

# ASYNCHRONOUS RESETS
# Both resets are asserted asynchronously and reach only the clear pins of the first two flops of
# their synchronizers. One core cycle bounds the assertion, and hold is left out because the
# synchronizer resolves a release that lands near the clock edge.
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# REGISTER PORT CROSSING
# Chains never mix the two clocks, and the functional crossings keep their bound in shift as well.
# The request level and the busy and done levels cross through two-flop synchronizers, and the held
# access and the read data stay stable while the synchronized level that qualifies them travels.
# Hold is left out because the clocks are asynchronous.
set_max_delay 909 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
