# Slice pins
# The scheduler interface lies on the east edge, each bank's pins beside its own logic band, in the same
# order as the scheduler's pins so that the top's wires run straight across the channel. The L2 request
# channel, the fill broadcast, way locks, events and scan chains leave on the south edge towards the top's
# logic in the south channel. The clock enters on the east edge just above the data rows and the reset
# and scan enable just below them, nearest the middle of the block.

source $::env(FLOW_DIR)/scripts/pin_groups.tcl

set clock_bottom [expr {$data_top + $macro_halo + 1.0}]
set reset_top [expr {$data_bottom - $macro_halo - 1.0}]
set_io_pin_constraint -pin_names clk -region right:$clock_bottom-[expr {$clock_bottom + 2.0}]
set_io_pin_constraint -pin_names {rst scan_en} -region right:[expr {$reset_top - 3.0}]-$reset_top
set_io_pin_constraint -pin_names [bank_pins 0] -region right:[expr {$clock_bottom + 3.0}]-$core_y1 -group -order
set_io_pin_constraint -pin_names [bank_pins 1] -region right:$core_y0-[expr {$reset_top - 4.0}] -group -order
set_io_pin_constraint -pin_names [pins_like {l2_* fill_* way_lock* ev_miss* scan_in* scan_out*}] -region bottom:*

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2 \
  -min_distance 2 -min_distance_in_tracks
