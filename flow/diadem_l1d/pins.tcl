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

# Ring pins
# The ring's long segment runs straight across the die on M6 over the partitions. Packed into 55 um of
# the edge it took most of M6 over the slices' south bands, where the bank and L2 wires also run, so the
# bits are spread evenly over the edge instead. The lowest 24 um above the south channel stay clear,
# because the L2 request and fill wires spill onto M6 there.
set die_x1 [expr {[$die xMax] / double($dbu)}]
set ring_width 576
set ring_y0 [expr {$south_channel_height + 24.0}]
set ring_pitch [expr {($die_y1 - $channel_width - $ring_y0) / $ring_width}]
for {set bit 0} {$bit < $ring_width} {incr bit} {
  set y [expr {$ring_y0 + ($bit + 0.5) * $ring_pitch}]
  place_pin -pin_name "ring_in\[$bit\]" -layer M4 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name "ring_out\[$bit\]" -layer M4 -location [list $die_x1 $y] -force_to_die_boundary
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2 \
  -min_distance 2 -min_distance_in_tracks
