# Scan chains by location
# After a first placement the scan flops of each clock are ordered along a serpentine of horizontal strips
# and cut into the level's chains, whose lengths differ by one flop at most. Scan flops have only QN, so
# every link inverts. The chain's scan output takes over the port, whose tie cell and buffer from synthesis
# then go. A chain never ends on a synchronizer's first stage, which would put a metastable flop straight
# on a port.

set block [ord::get_db_block]
set strip_height 10.0
set dbu [$block getDbUnitsPerMicron]

proc serpentine_order {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $strip)}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $qn connect $net
  }
  return $net
}

# Scan flops by clock, in the order of the clocks
set scan_flops {}
set seen [dict create]
foreach clock [all_clocks] {
  set domain {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen $inst]} {
      dict set seen $inst 1
      lappend domain $inst
    }
  }
  lappend scan_flops {*}[serpentine_order $domain [expr {$strip_height * $dbu}]]
}
set unclocked {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen $inst]} {
    lappend unclocked $inst
  }
}
lappend scan_flops {*}[serpentine_order $unclocked [expr {$strip_height * $dbu}]]

set flop_count [llength $scan_flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set members [lrange $scan_flops $first [expr {($chain + 1) * $flop_count / $scan_chains - 1}]]
  set last [expr {[llength $members] - 1}]
  if {[regexp $sync_first_stage [[lindex $members $last] getName]]} {
    set members [lreplace $members [expr {$last - 1}] $last [lindex $members $last] [lindex $members [expr {$last - 1}]]]
  }

  # Links
  set port [expr {$scan_first_port + $chain}]
  set previous [port_net $block "scan_in\[$port\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  # The port leaves its tie cell for the last flop.
  set out_port [$block findBTerm "scan_out\[$port\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  while {$old_net ne "NULL" && [$old_net getITermCount] == 1 && [$old_net getBTermCount] == 0} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    set next_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next_net
  }
  puts "scan chain $chain on port $port: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
