# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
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
# The slice's timing views are written with ::timing_views set, because a driving cell on the
# clock port would be counted into every arc of the view.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x34 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x34 */fakeram_256x64}]

# PORT BUDGETS
# Each budget is the top's budget, or the band's share of the path, plus the wire to the slice pin
# and the skew between the two levels.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Scan chains
# A chain leaves the slice through a lockup latch that opens at the falling edge, so the output
# budget is below half the period and the input budget takes the rest.
set_input_delay {*}$core -max 5400 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 4700 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Every other port
set other_in [get_ports {rst_n scan_en scan_mode slice_id* bcast_valid bcast_slot bcast_group* bcast_handle*
    bcast_length* bcast_pkey* ring_in_* sb_credit sb_rd_valid sb_rd_data* axis_tready}]
set other_out [get_ports {bcast_stall cnt_valid cnt_count* rel_valid rel_handle* ring_out_* sb_ready sb_req_valid
    sb_req_handle* sb_req_beat* axis_tvalid axis_tdata* axis_tkeep* axis_tlast}]
set_input_delay {*}$core -max 5050 $other_in
set_input_delay {*}$core -min 0 $other_in
set_output_delay {*}$core -max 5050 $other_out
set_output_delay {*}$core -min 0 $other_out
