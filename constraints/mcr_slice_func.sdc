# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sources this file again after clock tree synthesis, and create_clock drops propagation.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST INPUTS
# Functional use holds scan_en and scan_mode low: every scan flop takes its functional input and
# every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# Shared buffer
set buffer_in [get_ports {sb_credit sb_rd_valid sb_rd_data*}]
set buffer_out [get_ports {sb_ready sb_req_valid sb_req_handle* sb_req_beat*}]
set_input_delay {*}$core -max 485 $buffer_in
set_input_delay {*}$core -min 0 $buffer_in
# Flat timing at the top found sb_rd_data short of hold into the landing registers, where the slice
# is clocked after the band. The flow asks for the stream margin on these inputs as well.
if {[info exists ::stream_hold_margin]} {
    set_input_delay {*}$core -min [expr {-$::stream_hold_margin}] $buffer_in
}
set_output_delay {*}$core -max 485 $buffer_out
set_output_delay {*}$core -min 0 $buffer_out

# MAC stream
set stream_in [get_ports axis_tready]
set stream_out [get_ports {axis_tvalid axis_tdata* axis_tkeep* axis_tlast}]
set_input_delay {*}$core -max 390 $stream_in
# axis_tready meets the top's pin with no cell between, and at the top the slice's registers can
# be clocked after the top's mean arrival. The flow sets ::stream_hold_margin so that hold repair
# leaves that much delay on the input; sign-off reads the budgets of 0.
set stream_hold_min 0
if {[info exists ::stream_hold_margin]} {
    set stream_hold_min [expr {-$::stream_hold_margin}]
}
set_input_delay {*}$core -min $stream_hold_min $stream_in
set_output_delay {*}$core -max 390 $stream_out
set_output_delay {*}$core -min 0 $stream_out
# The stream outputs meet the top's port registers through one buffer. Twice the margin lets the
# top clock those registers up to that much after the slice, with no delay on the slice's clock pin.
if {[info exists ::stream_hold_margin]} {
    set_output_delay {*}$core -min [expr {-2 * $::stream_hold_margin}] $stream_out
}

# Band and configuration ring
set band_in [get_ports {slice_id* bcast_valid bcast_slot bcast_group* bcast_handle* bcast_length* bcast_pkey*
    ring_in_*}]
set band_out [get_ports {bcast_stall cnt_valid cnt_count* rel_valid rel_handle* ring_out_*}]
set_input_delay {*}$core -max 600 $band_in
set_input_delay {*}$core -min 0 $band_in
set_output_delay {*}$core -max 600 $band_out
set_output_delay {*}$core -min 0 $band_out

# Reset and test enables, which fan out to every flop
set fanout_in [get_ports {rst_n scan_en scan_mode}]
set_input_delay {*}$core -max 350 $fanout_in
set_input_delay {*}$core -min 0 $fanout_in

# Scan chains
set_input_delay {*}$core -max 680 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 250 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
