# Top pins
# Core load and store ports enter on the north edge over and beside the scheduler, with the clock at the
# scheduler's middle. The L2 link, the register port, resets and test ports use the south edge. The ring
# enters on the west edge and leaves on the east edge, bit for bit at the same height.

source $::env(FLOW_DIR)/scripts/pin_groups.tcl

set die [$block getDieArea]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set scheduler_middle [expr {($scheduler_x0 + $scheduler_x1) / 2.0}]
set core_port_span 70.0

set_io_pin_constraint -pin_names clk -region top:[expr {$scheduler_middle - 1.0}]-[expr {$scheduler_middle + 1.0}]
set_io_pin_constraint -pin_names [pins_like {ld*_req_* ld*_rsp_* st_req_*}] \
  -region top:[expr {$scheduler_middle - $core_port_span}]-[expr {$scheduler_middle + $core_port_span}]
set_io_pin_constraint -pin_names [pins_like {l2_* reg_* clk_reg rst_n rst_reg_n test_mode scan_en scan_in* scan_out*}] \
  -region bottom:*
set_io_pin_constraint -pin_names [pins_like ring_in*] -region left:$channel_width-[expr {$die_y1 - $channel_width}] -group -order
set_io_pin_constraint -pin_names [pins_like ring_out*] -region right:$channel_width-[expr {$die_y1 - $channel_width}] -group -order

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2 \
  -min_distance 2 -min_distance_in_tracks
