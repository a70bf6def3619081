# Diadem-L1D top level, shared by the functional and shift constraints

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_reg -period $clk_reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
# The hand-off timing views are written with TIMING_VIEW set and no driver, because a driver on the clock pins
# would enter every arc of the view, and the chip's own tree drives those pins.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Core load and store ports, north edge
set core_inputs [get_ports {ld*_req_valid ld*_req_addr ld*_req_size ld*_req_signed ld*_req_tag ld*_req_op ld*_req_operand st_req_valid st_req_addr st_req_data st_req_mask st_req_tag}]
set core_outputs [get_ports {ld*_req_ready ld*_rsp_valid ld*_rsp_tag ld*_rsp_data st_req_ready}]

# L2 link, south edge
set l2_inputs [get_ports {l2_req_credit l2_fill_valid l2_fill_id l2_fill_data}]
set l2_outputs [get_ports {l2_req_valid l2_req_write l2_req_addr l2_req_id l2_req_data}]

# Packet-data ring, west in and east out
set ring_inputs [get_ports ring_in]
set ring_outputs [get_ports ring_out]

# Register port on clk_reg
set reg_inputs [get_ports {reg_req reg_write reg_addr reg_wdata}]
set reg_outputs [get_ports {reg_ack reg_rdata}]

# Scan ports
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
