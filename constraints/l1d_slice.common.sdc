# Bank slice partition, shared by the functional and shift constraints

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

# SRAM derates
# The SRAMs have a typical timing view alone, so their delays take 10% each way in place of the cells' 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Port drivers and loads
# Timing views are written with TIMING_VIEW set and no driver, because a driver on the clock pin would
# enter every arc of the view and the top's own tree drives that pin.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Scheduler interface, inner edge
set scheduler_inputs [get_ports bk*_req_*]
set scheduler_outputs [get_ports {bk*_credit bk*_rsv_now bk*_rsv_next bk*_replay_* bk*_line_valid bk*_line_data}]

# L2 request channel and fill broadcast, south edge
set l2_inputs [get_ports {l2_req_ready fill_valid fill_bank fill_buffer fill_data}]
set l2_outputs [get_ports {l2_req_valid l2_req_write l2_req_line l2_req_bank l2_req_buffer l2_req_data}]

# Reset, way locks and events from and to the top
set top_inputs [get_ports {rst way_lock}]
set top_outputs [get_ports ev_miss]

# Scan ports
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
