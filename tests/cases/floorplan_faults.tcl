# Faults put into a placed slice, each of which the floorplan check must report

set block [ord::get_db_block]

# A data SRAM turned so that its pins face the back of its neighbour
foreach inst [$block getInsts] {
  if {[string match u_bank0*u_data1*u_macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}

# A scheduler interface pin moved to the west edge
set bterm [$block findBTerm {bk0_credit[0]}]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set y [$box yMin]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer 0 $y 24 [expr {$y + 24}]
}

# A scan flop cut out of its chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# A cell in an escape channel
foreach inst [$block getInsts] {
  if {[string match INVx* [[$inst getMaster] getName]]} {
    $inst setLocation 24000 120000
    break
  }
}
