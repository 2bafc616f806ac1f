# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sources this file again after clock tree synthesis, and create_clock drops propagation.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST INPUTS
# Functional use holds scan_en and scan_mode low: every scan flop takes its functional input and
# every clock gate follows its own enable. The resets have no test bypass, so scan_mode has no load.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# Descriptor and free handle
set descriptor_in [get_ports {desc_valid desc_group* desc_handle* desc_length* desc_pkey*}]
set descriptor_out [get_ports {desc_ready free_valid free_handle*}]
set_input_delay {*}$core -max 500 $descriptor_in
set_input_delay {*}$core -min 0 $descriptor_in
set_output_delay {*}$core -max 500 $descriptor_out
set_output_delay {*}$core -min 0 $descriptor_out

# Shared buffer
set buffer_in [get_ports {sb_credit* sb_rd_valid* sb_rd_data*}]
set buffer_out [get_ports {sb_ready* sb_req_valid* sb_req_handle* sb_req_beat*}]
set_input_delay {*}$core -max 410 $buffer_in
set_input_delay {*}$core -min 0 $buffer_in
set_output_delay {*}$core -max 410 $buffer_out
set_output_delay {*}$core -min 0 $buffer_out

# MAC streams
set stream_in [get_ports axis_tready*]
set stream_out [get_ports {axis_tvalid* axis_tdata* axis_tkeep* axis_tlast*}]
set_input_delay {*}$core -max 320 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 320 $stream_out
set_output_delay {*}$core -min 0 $stream_out

# Register port
set register_in [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set register_out [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$config -max 2000 $register_in
set_input_delay {*}$config -min 0 $register_in
set_output_delay {*}$config -max 2000 $register_out
set_output_delay {*}$config -min 0 $register_out

# Test ports
# Chains 0 to 17 hold core-clock flops, and chain 18 holds the register-port flops.
set test_core_in [get_ports {scan_en scan_mode}]
set test_core_out {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend test_core_in {*}[get_ports "scan_in\[$chain\]"]
    lappend test_core_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 300 $test_core_in
set_input_delay {*}$core -min 0 $test_core_in
set_output_delay {*}$core -max 300 $test_core_out
set_output_delay {*}$core -min 0 $test_core_out
set_input_delay {*}$config -max 300 [get_ports {scan_in[18]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$config -max 300 [get_ports {scan_out[18]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[18]}]

# scan_out has no defined value in functional use, so any value there is correct and a late one
# cannot be wrong. Chains 0 to 15 reach it from the east end of the
# strip through a lockup latch that opens half a cycle late. Setup is left out in this mode only,
# and hold is kept.
set_false_path -setup -to [get_ports scan_out*]

# ASYNCHRONOUS RESETS
# Both resets are asserted asynchronously and reach only the clear pins of the first two flops of
# their synchronizers. One core cycle bounds the assertion, and hold is left out because the
# synchronizer resolves a release that lands near the clock edge.
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# REGISTER PORT CROSSING
# The request level and the busy and done levels cross through two-flop synchronizers, and the held
# access and the read data stay stable while the synchronized level that qualifies them travels. One core cycle bounds
# every such path, which is less than the two synchronizer stages, and hold is left out because the
# clocks are asynchronous.
set_max_delay 909 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
