# Scheduler and crossbar partition, shared by the functional and shift constraints

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
# Timing views are written with TIMING_VIEW set and no driver, because a driver on the clock pin would
# enter every arc of the view and the top's own tree drives that pin.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Core load and store ports, north edge
set core_inputs [get_ports {ld*_req_valid ld*_req_addr ld*_req_size ld*_req_signed ld*_req_tag ld*_req_op ld*_req_operand st_req_valid st_req_addr st_req_data st_req_mask st_req_tag}]
set core_outputs [get_ports {ld*_req_ready ld*_rsp_valid ld*_rsp_tag ld*_rsp_data st_req_ready}]

# Bank interfaces, both side edges
set bank_inputs [get_ports {bk*_credit bk*_rsv_now bk*_rsv_next bk*_replay_* bk*_line_valid bk*_line_data}]
set bank_outputs [get_ports bk*_req_*]

# Reset from and events to the top
set top_inputs [get_ports rst]
set top_outputs [get_ports ev_*]

# Scan ports
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
