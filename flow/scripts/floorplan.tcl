# Floorplan stage

source $::env(FLOW_DIR)/scripts/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(SITE)]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Outline
# A partition takes the top's core height and the core width of its settings, which was fixed at RTL freeze.
# It does not follow the netlist, because the final revision must fill the same outline with more logic. The
# top's outline follows from its partitions.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[file exists $::env(LEVEL_DIR)/outline.tcl]} {
  source $::env(LEVEL_DIR)/outline.tcl
} else {
  set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
  set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
  set core_rows [expr {int(($die_height - 2 * $margin_y) / $row_height)}]
  set core_height [expr {$core_rows * $row_height}]
  set core_sites [expr {int(ceil($core_width / $site_width - 1e-6))}]
  set core_width [expr {$core_sites * $site_width}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
}
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(TRACKS_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Scan flops
source $::env(FLOW_DIR)/scripts/scan_swap.tcl

# Macros
if {[file exists $::env(LEVEL_DIR)/macros.tcl]} {
  source $::env(LEVEL_DIR)/macros.tcl
}

# Rows
# Rows that the macros leave shorter than the tap pitch allows get no taps, so they go.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# Taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source $::env(FLOW_DIR)/scripts/$power_grid_script
pdngen

# Pins
# The pin placer works for wire length on a trial placement of the cells, so its result follows the netlist.
# Once a level's pins are final, make LEVEL-freeze-pins writes their places to pins.frozen.tcl beside its
# pins.tcl, and that file then stands in for pins.tcl, so that the final revision gets the base's pins. To
# change frozen pins, delete the file, rebuild the floorplan and freeze again.
set frozen_pins $::env(LEVEL_DIR)/pins.frozen.tcl
if {[file exists $frozen_pins]} {
  puts "pins: frozen places from $frozen_pins"
  source $::env(FLOW_DIR)/scripts/pin_groups.tcl
  source $frozen_pins
} else {
  source $::env(LEVEL_DIR)/pins.tcl
}

# Cells placed by hand
if {[file exists $::env(LEVEL_DIR)/cells.tcl]} {
  source $::env(LEVEL_DIR)/cells.tcl
}

write_db $::env(BUILD_DIR)/floorplan.odb
write_def $::env(BUILD_DIR)/floorplan.def
report_design_area
