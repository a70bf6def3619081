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
