# Bank slice settings by stage

# Thread count of every layout stage: the layouts on record were made at 4.
set layout_threads 4

# floorplan
set die_height 212.0
# The outline is held to 19,500 um2: die 91.746 x 211.950 um (19,446 um2), core 90.666 um wide, 49.2% at
# the start with 11.62 um escape channels. The core width below is what the SRAM rows need, and it stays
# fixed when the netlist grows.
set core_margin 0.5
set macro_halo 2.0
set min_row_width 14.0
# Each escape channel carries the 282 pins of its two SRAMs. The 10.5 um that a 50% outline leaves
# overflowed at the channel mouths in global routing, so the channels set the slice's width. 11.6 um routes
# with the channel closures of macros.tcl.
set escape_channel_min 11.6
# The two middle SRAMs of a row stand back to back. Their M4 supply pins run to within 48 nm of the
# outline, so they need a gap that a legal placement alone does not leave.
set back_to_back_gap 0.54
set core_width [expr {4 * 16.72 + 2 * $escape_channel_min + $back_to_back_gap}]
set signal_layers M2-M5
set clock_layers M2-M5
set pin_layers_horizontal M4
# Slices 2 and 3 are mirrored at the top. The kit's M3 and M5 tracks have offsets that no mirrored origin
# meets together, so the south pins keep to M3, whose tracks a mirrored slice can meet.
set pin_layers_vertical M3
set supply_pin_layer M5
set power_grid_script partition_grid.tcl
set strap_pitch 5.4
set sync_first_stage {[./]stage1[[$]}
set scan_first_port 0
set scan_chains 2

# place
# The logic bands average about 35% density. A target close to that spreads the cells away from the
# channel mouths, where the SRAM pins fan out.
set place_density 0.45

# clock tree
# The sign-off limit on clock pin slew is 60 ps at the typical corner. We build the tree to that limit at
# the slow corner, so the typical corner keeps some margin.
set clock_wire_layer M5
# LVT buffers keep the insertion delay, and with it the 5% derate on the clock paths, short.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_slew 50
set clock_max_sink_slew 60
set clock_max_skew 25
set sram_masters fakeram*
set sram_clock_pin clk
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_leaf_window 10
set setup_margin 10
# The slice's hold is timed again flat inside the top, which reads a block's own paths a few picoseconds
# worse than the block alone. A 12 ps margin here left +0.7 ps at sign-off.
set hold_margin 20
# The inputs have a minimum delay of 0 from the mean clock arrival, and the 5% clock derates leave most
# input registers short of hold at the fast corner. They take about one hold buffer each.
set hold_buffer_percent 40

# route
set route_adjustment 0.25
set slew_margin 20
set route_time_limit 3600

# finish
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
