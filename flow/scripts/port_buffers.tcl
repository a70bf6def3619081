# Bare ports
# Setup repair takes out buffers that cost it a stage, port buffers among them, and a port must meet a
# buffer, never logic. Each signal port left bare gets a buffer back, ahead of the next legalization.

set port_block [ord::get_db_block]
set port_buffer_cell BUFx3_ASAP7_75t_L
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set bare_ports {}
foreach bterm [$port_block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set driver_master {}
  set load_masters {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver_master [$master getName]
    } else {
      lappend load_masters [$master getName]
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set masters $load_masters
  } else {
    set masters [list $driver_master]
  }
  foreach master $masters {
    if {$master ne "" && ![regexp {^(BUF|TIE)} $master]} {
      lappend bare_ports [$bterm getName]
      insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name port_buffer
      break
    }
  }
}
puts "ports buffered again: [llength $bare_ports] [lrange $bare_ports 0 9]"
