# Frozen pin places of a level, from its floorplan

set open_stage floorplan
source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/pin_groups.tcl
set block [ord::get_db_block]
set lines {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "[$bterm getName]: a frozen pin must have exactly one shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  lappend lines [format "frozen_pin {%s} %s %d %d %d %d %s" [$bterm getName] [[$box getTechLayer] getName] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[lindex $bpins 0] getPlacementStatus]]
}

set file [open $::env(LEVEL_DIR)/pins.frozen.tcl w]
puts $file "# $::env(DESIGN) pins in database units, written from its floorplan by flow/scripts/freeze_pins.tcl"
puts $file "frozen_from [pins_script_sum $::env(LEVEL_DIR)/pins.tcl]"
puts $file [join $lines \n]
close $file
puts "froze [llength $lines] pins of $::env(DESIGN) in $::env(LEVEL_DIR)/pins.frozen.tcl"
