# Pin lists for the pin scripts

# Pins of one bank in a fixed order, by signal name without the bank and then by bit, so that a slice's
# bank pins and the scheduler's pins for that bank come out in the same order.
proc bank_pins {bank} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^bk${bank}_(.*)$" $name -> rest]} {
      # Line-bus bits go by bit within the word and then by word, so that the four inputs of each word
      # select are neighbours. The slice takes the same order, and the buses cross the top's channel straight.
      if {[regexp {^line_data\[([0-9]+)\]$} $rest -> bit]} {
        set rest "line_data\[[expr {$bit % 64}]\]\[[expr {$bit / 64}]\]"
      }
      lappend names [list $rest $name]
    }
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 $names] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

proc pins_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# One pin of a frozen pin file, by its shape in database units. place_pin takes a centre, which cannot hold
# a shape of an odd size exactly, so the shape is made directly.
proc frozen_pin {name layer x0 y0 x1 y1 status} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "frozen pin $name is not a port of [$block getName]"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus $status
}

# A frozen pin file names the sum of the pins.tcl that it came from, and stops the floorplan once pins.tcl has
# changed, since the change would otherwise be lost without a word.
proc pins_script_sum {path} {
  set file [open $path rb]
  set sum [zlib crc32 [read $file]]
  close $file
  return $sum
}

proc frozen_from {sum} {
  set path $::env(LEVEL_DIR)/pins.tcl
  if {[pins_script_sum $path] != $sum} {
    error "$path changed since its pins were frozen: delete pins.frozen.tcl, rebuild the floorplan and freeze again"
  }
}
