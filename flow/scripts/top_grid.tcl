# Top power grid
# M6 and M7 straps cover the whole die and carry the supply from the top's M7 pins. Over each partition the
# M6 straps meet the partition's M5 supply pins. In the channels, followpin rails on M1 and M2 reach the
# straps through vertical M5 straps of their own.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 pairs over the partitions
# The IR analysis takes each partition's current at the middle and at both ends of every M5 supply pin, so
# the M6 pairs cross the slices just inside both edges and at mid-height, and evenly in between. Away from
# those points the M5 pin's own resistance, not the top's grid, sets the drop. The scheduler stands 0.12 um
# lower than the slices and takes the same rows.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l1d_slice"} {
    set partition_box [$inst getBBox]
    break
  }
}
set strap_width 0.288
set strap_spacing 0.096
set pair_half [expr {$strap_width + $strap_spacing / 2}]
set first_pair [expr {[$partition_box yMin] / double($dbu) + $pair_half + $pair_inset}]
set last_pair [expr {[$partition_box yMax] / double($dbu) - $pair_half - $pair_inset}]
set pair_pitch [expr {round(($last_pair - $first_pair) / ($partition_strap_pairs - 1) * $dbu) / double($dbu)}]
set pair_offset [expr {$first_pair - ($strap_width + $strap_spacing) / 2 - [[$block getCoreArea] yMin] / double($dbu)}]
set pair_offset [expr {round(fmod($pair_offset, $pair_pitch) * $dbu) / double($dbu)}]

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $pair_pitch \
  -offset $pair_offset
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 breaks the kit's cut spacing, so the cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {l1d_slice l1d_sched} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M6}
