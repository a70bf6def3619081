# Scheduler settings by stage

# Thread count of every layout stage: the layouts on record were made at 4.
set layout_threads 4

# floorplan
set die_height 212.0
# With the line buses in word-select order, the placed global route reads 6,706 tracks over at 41% (43.5 um),
# and the router clears it. At 43% and 44% it reads 17,189 to 18,409, and the router leaves 23 to 58
# violations, also with a 16.2 um strap pitch. The core width is fixed at that 41% of the base netlist's
# 3,566 um2 (768 sites), so that the final revision keeps the outline.
set core_width 41.472
set core_margin 1.0
set macro_halo 2.0
set min_row_width 14.0
set signal_layers M2-M5
set clock_layers M2-M5
# Side pins stay on M2, where place_pins packs a bank's 443 pins into about 34 um and the vertical wiring
# stays short. On M4 alone they spread over the whole stretch, and global routing read 49,839 tracks over
# against 984. The top places the block on the M2 rows' 0.27 um pattern, so that its router reaches them.
set pin_layers_horizontal M2
set pin_layers_vertical {M3 M5}
set supply_pin_layer M5
set power_grid_script partition_grid.tcl
set strap_pitch 10.8
set sync_first_stage {[./]stage1[[$]}
set scan_first_port 0
set scan_chains 4

# place
set place_density 0.62
