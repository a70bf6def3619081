# Top level settings by stage

# Wire estimates
# Every stage here estimates wires from the extraction rules, not from the kit's per-layer values. On
# global routes the kit's values put the L2 link FIFO entries' wide gated clock leaves at 621 ps at the
# slow corner against 531 ps extracted, so hold repair padded about 760 FIFO inputs that the extracted
# layout does not need: 7,908 hold buffers in all, against 4,425 with the rules (record "Top hold buffers
# and wire estimates"). The clock tree stage still estimates its own wires from the kit's values.
set estimate_from_extraction_rules 1

# Thread count of every layout stage: the layouts on record were made at 8.
set layout_threads 8

# ECO: hold buffers that routing left on late paths with hold to spare are taken out (flow/scripts/eco.tcl).
# The top's inputs from the L2 link carry them; the base top's routed layout has no late path, so there it
# changes nothing.
set eco_unpad_hold 1

# floorplan
set channel_width 12.0
# The south channel holds the L2 link: four request FIFOs, the request register, two fill registers and
# their hold buffers. At 12 um its middle was 60-65% full and detailed routing stopped at 1,758
# violations there; fenced under their slices, the FIFOs' heads overflowed it in global routing.
set south_channel_height 20.0
set core_margin 1.0
set macro_halo 0.5
set min_row_width 4.0
set signal_layers M2-M7
set clock_layers M2-M7
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set supply_pin_layer M7
set power_grid_script top_grid.tcl
set strap_pitch 5.4
# M6 pairs from a partition's bottom edge to its top edge, an odd number so that one lies at mid-height,
# each kept 56 nm inside the edge so that its outer strap lies wholly over the partition's pins
set partition_strap_pairs 9
set pair_inset 0.056
set sync_first_stage {[./]stage1[[$]}
set scan_chains 4
set scan_first_port 12

# place
set place_density 0.55

# clock tree
# The register port's clock tree is short next to the core clock's, and in shift mode both pins take the
# tester's clock. Its root is slowed to the core clock's mean arrival, about 300 ps at the slow corner.
set balanced_clocks {clk_reg clk}
set balance_cell HB4xp67_ASAP7_75t_R
set balance_cell_delay 60
# The top's own flops are clocked up to about 150 ps after the partitions' registers at the fast corner, so
# on global routes about 1,500 inputs of the L2 link's FIFOs from the slices miss hold by up to 105 ps. The
# routing stage's hold repair stopped at the default cap of 20% of the cells.
set hold_buffer_percent 40

# route
# The routing stage's repair keeps slews and loads 35% under their limits (20% by default). With the
# rules' estimates at 20%, three pins that the ECO stage's slew buffers drive read 0.41 ns against the
# 0.32 ns limit in sign-off.
set slew_margin 35
# The top's channels hold wires and a few flops, with little pin access to reserve for. At 0.25 global
# routing read 29,282 tracks over in the south channel, and at 0.10 it read 46.
set route_adjustment 0.10
# The top's detailed route does not close yet: from 188,749 violations it still had 63,811 after six
# passes and 30 minutes. It stops after 20 minutes with the violations it has left.
set route_time_limit 1200
# With violations left, extraction finds shorts and keeps no parasitics unless told to, and the stages
# after routing need them for their reports and repair. They are kept here, shorts and all.
set extraction_options -allow_connection_faults
