# Scan flop swap
# Every DFFHQNx1 and x2 becomes the SDFH flop of the same size and threshold flavour, with its scan enable on
# scan_en. The scan inputs stay open until the chains are stitched by location after the first placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([12])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]

  # Keep the nets, then build the scan flop under the same name.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}

puts "scan swap: $swapped flops"
