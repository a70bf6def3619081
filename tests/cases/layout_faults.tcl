# Faults put into a finished level, each of which the layout check must report

set block [ord::get_db_block]
set db [ord::get_db]

if {$::env(DESIGN) eq "diadem_l1d"} {
  # u_slice1 moved 6 um east, which widens its west channel to 18 um
  set slice [$block findInst u_slice1]
  lassign [$slice getLocation] x y
  $slice setPlacementStatus PLACED
  $slice setLocation [expr {$x + 6 * [$block getDbUnitsPerMicron]}] $y
  $slice setPlacementStatus FIRM

  # A die 300 um tall, well short of twice as wide as tall
  set die [$block getDieArea]
  set height [expr {300 * [$block getDbUnitsPerMicron]}]
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]]
} else {
  # Every third logic cell swapped for its SLVT twin, a third of the cells
  # The database holds only the libraries that the layout was built from, so the SLVT cells are read here.
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set twin [$db findMaster [regsub {_(R|L)$} [$master getName] _SL]]
    if {$twin ne "NULL" && [incr count] % 3 == 0} {
      $inst swapMaster $twin
    }
  }

  # A clock buffer that drives registers swapped for a hold delay cell
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    set pins [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] && "CLK" in $pins} {
      [$driver getInst] swapMaster [$db findMaster HB4xp67_ASAP7_75t_R]
      break
    }
  }

  # The core cut to its lower 55%, as if the outline had been drawn too small
  set core [$block getCoreArea]
  set height [expr {round(0.55 * [$core dy])}]
  $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $height}]]
}
