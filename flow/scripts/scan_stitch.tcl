# Scan chains by location
# After a first placement the scan flops are ordered by clock, then by clock gate, and along a serpentine of
# horizontal strips within each gate, and cut into the level's chains, whose lengths differ by one flop at
# most. Scan flops have only QN, so every link inverts. The chain's scan output takes over the port, whose
# tie cell and buffer from synthesis then go. A chain never ends on a synchronizer's first stage, which
# would put a metastable flop straight on a port.

set block [ord::get_db_block]
set strip_height 10.0
set dbu [$block getDbUnitsPerMicron]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

proc serpentine_key {x y strip} {
  set row [expr {int($y / $strip)}]
  return [list $row [expr {$row % 2 == 0 ? $x : -$x}]]
}

proc serpentine_order {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list {*}[serpentine_key $x $y $strip] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Flops of one clock gate stay together, so that a link's two flops share the gate's branch of the tree.
# A link between two branches that part at the root needs hold padding for the derates on both, and most
# of the scan hold buffers of the first layouts sat on such links.
proc gate_order {insts strip} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {net members} $groups {
    set members [serpentine_order $members $strip]
    lassign [[lindex $members 0] getLocation] x y
    lappend keyed [list {*}[serpentine_key $x $y $strip] $members]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[lindex $item 2]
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

# Scan flops by clock
# The scan ports are timed on the level's main clock, the largest domain, so every chain starts and ends
# on it. The other domains go into the middle of the first chain, each behind a lock-up latch.
set seen [dict create]
set domain_of [dict create]
set domains {}
foreach clock [all_clocks] {
  set domain {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen $inst]} {
      dict set seen $inst 1
      dict set domain_of $inst [get_name $clock]
      lappend domain $inst
    }
  }
  lappend domains [list [llength $domain] $domain]
}
set unclocked {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen $inst]} {
    dict set domain_of $inst ""
    lappend unclocked $inst
  }
}
set domains [lsort -integer -decreasing -index 0 $domains]
set main [gate_order [lindex $domains 0 1] [expr {$strip_height * $dbu}]]
set others [serpentine_order $unclocked [expr {$strip_height * $dbu}]]
foreach domain [lrange $domains 1 end] {
  lappend others {*}[gate_order [lindex $domain 1] [expr {$strip_height * $dbu}]]
}
set flop_count [expr {[llength $main] + [llength $others]}]
set middle [expr {max(1, ($flop_count / $scan_chains - [llength $others]) / 2)}]
set scan_flops [concat [lrange $main 0 [expr {$middle - 1}]] $others [lrange $main $middle end]]

set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set members [lrange $scan_flops $first [expr {($chain + 1) * $flop_count / $scan_chains - 1}]]
  set last [expr {[llength $members] - 1}]
  if {[regexp $sync_first_stage [[lindex $members $last] getName]]} {
    set members [lreplace $members [expr {$last - 1}] $last [lindex $members $last] [lindex $members [expr {$last - 1}]]]
  }

  # Links
  # Where the chain passes to another clock, a lock-up latch on the sending flop's clock holds the bit
  # through that clock's high phase, so the next domain takes it a half cycle late whatever the skew
  # between the two trees.
  set port [expr {$scan_first_port + $chain}]
  set previous [port_net $block "scan_in\[$port\]"]
  set previous_inst ""
  foreach inst $members {
    if {$previous_inst ne "" && [dict get $domain_of $inst] ne [dict get $domain_of $previous_inst]
        && [dict get $domain_of $previous_inst] ne ""} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
      lassign [$previous_inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_lockup_${lockups}_q]
      [$latch findITerm Q] connect $previous
      puts "scan chain $chain: lock-up latch scan_lockup_$lockups from [dict get $domain_of $previous_inst]\
        to [dict get $domain_of $inst] after [$previous_inst getName]"
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
    set previous_inst $inst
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
  puts "scan chain $chain on port $port: [llength $members] flops, from [[lindex $members 0] getName] to\
    [[lindex $members end] getName] ([dict get $domain_of [lindex $members end]])"
}

# Supplies of the lock-up latches
if {$lockups > 0} {
  global_connect
}
