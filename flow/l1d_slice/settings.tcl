# Bank slice settings by stage

# floorplan
set die_height 212.0
set target_utilization 0.50
set core_margin 1.0
set macro_halo 2.0
set min_row_width 14.0
# Each escape channel carries the 282 pins of its two SRAMs. The 10.5 um that a 50% outline leaves
# overflowed at the channel mouths in global routing, so the channels set the slice's width.
set escape_channel_min 13.0
set min_core_width [expr {4 * 16.72 + 2 * $escape_channel_min}]
set signal_layers M2-M5
set clock_layers M2-M5
set pin_layers_horizontal M4
set pin_layers_vertical {M3 M5}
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
