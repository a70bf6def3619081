# Slice SRAM placement
# The data SRAMs of bank 0 form a row of four just north of the middle, and those of bank 1 the row just
# south of it, back to back. In each row the SRAMs stand in facing pairs around a vertical escape channel,
# since their pins all lie on one edge on M4 and no horizontal layer of the partition crosses an SRAM. Each
# bank's tag SRAM stands in its own logic band at the west edge with its pins facing east into the logic.
# Bank 1 is bank 0 mirrored about the middle, so in both banks the address and control pins, which sit at
# the top of an unmirrored SRAM, end nearest the logic band, and the read data at the middle.

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Finds the one SRAM of a master under an instance path such as u_bank0/u_data2.
proc find_sram {master_name path} {
  set pattern "^[string map {/ {[./]}} $path]\[./\]u_macro$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name at $path, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set data_master fakeram_256x64
set tag_master fakeram7_128x64
set data_width 16.72
set data_height 42.0
set tag_height 21.6

# Escape channels take the width that the four data SRAMs leave.
set channel [expr {($core_x1 - $core_x0 - 4 * $data_width - $back_to_back_gap) / 2.0}]
if {$channel < $escape_channel_min} {
  error "core too narrow: escape channel of $channel um"
}
set middle [snap [expr {($core_y0 + $core_y1) / 2.0}] $core_y0 $row_height]
set pair_x [list $core_x0 [expr {$core_x0 + $data_width + $channel}] \
  [expr {$core_x0 + 2 * $data_width + $channel + $back_to_back_gap}] \
  [expr {$core_x0 + 3 * $data_width + 2 * $channel + $back_to_back_gap}]]

# Data rows
# The placement snaps each SRAM so that its pins sit on M4 tracks. A mirrored SRAM needs its origin half a
# track off that of an unmirrored one, so the rows stand an odd number of half tracks apart. The gap of
# 1.128 um (23.5 tracks) holds the channel closures below, clear of the lowest pins of both rows.
set row_gap 1.128
set sram_edges {}
foreach word {0 1 2 3} x $pair_x {
  set x [snap $x $core_x0 $site_width]
  # Even words face east, odd words west, so each pair opens onto its channel.
  if {$word % 2 == 0} {
    set north MY
    set south R180
  } else {
    set north R0
    set south MX
  }
  set north_sram [find_sram $data_master u_bank0/u_data$word]
  place_sram $north_sram $x $middle $north
  set north_y [expr {[[$north_sram getBBox] yMin] / double($dbu)}]
  set south_sram [find_sram $data_master u_bank1/u_data$word]
  place_sram $south_sram $x [expr {$north_y - $data_height - $row_gap}] $south
  set south_top [expr {[[$south_sram getBBox] yMax] / double($dbu)}]
  lappend sram_edges [expr {[[$north_sram getBBox] xMin] / double($dbu)}] [expr {[[$north_sram getBBox] xMax] / double($dbu)}]
}
set middle $north_y

# Tag SRAMs, centred in their bands
set band_height [expr {$core_y1 - $middle - $data_height}]
set tag_offset [expr {($band_height - $tag_height) / 2.0}]
set north_tag_y [snap [expr {$middle + $data_height + $tag_offset}] $core_y0 $row_height]
set south_tag_y [snap [expr {$middle - $data_height - $tag_offset - $tag_height}] $core_y0 $row_height]
place_sram [find_sram $tag_master u_bank0/u_tag] $core_x0 $north_tag_y MY
place_sram [find_sram $tag_master u_bank1/u_tag] $core_x0 $south_tag_y R180

# Channel closures
# Wires between the two bands cross over the SRAMs on M5, so a strip across each channel closes M3 and M5,
# the channel's vertical layers. The strip lies in the gap between the rows and covers no pin, so the
# lowest read data pins keep their own way out. Its 4 um opening in the middle of the channel, where the
# channel's own wires are fewest, passes the read data that bank 1 sends to evict buffers in the north
# band (about 140 nets), which can leave the channel nowhere else.
set closure_clearance 0.064
set closure_opening 4.0
set closure_y0 [expr {round(($south_top + $closure_clearance) * $dbu)}]
set closure_y1 [expr {round(($north_y - $closure_clearance) * $dbu)}]
foreach {west east} [concat [lrange $sram_edges 1 2] [lrange $sram_edges 5 6]] {
  set centre [expr {($west + $east) / 2.0}]
  set strips [list $west [expr {$centre - $closure_opening / 2.0}] [expr {$centre + $closure_opening / 2.0}] $east]
  foreach {x0 x1} $strips {
    foreach layer {M3 M5} {
      odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
        [expr {round($x0 * $dbu)}] $closure_y0 [expr {round($x1 * $dbu)}] $closure_y1
    }
  }
}

# Channel mouths
# Where a channel opens onto its band, its 141 wires of each SRAM turn into the band's rows. A placement
# blockage in front of each mouth keeps that turn free of cell pins; it is soft, so the end caps stay.
set mouth_depth 5.0
set data_top [expr {$north_y + $data_height}]
set data_bottom [expr {$north_y - $row_gap - $data_height}]
foreach x [list [lindex $pair_x 0] [lindex $pair_x 2]] {
  set x0 [expr {$x + $data_width - $macro_halo}]
  set x1 [expr {$x + $data_width + $channel + $macro_halo}]
  create_blockage -soft -region [list $x0 $data_top $x1 [expr {$data_top + $macro_halo + $mouth_depth}]]
  create_blockage -soft -region [list $x0 [expr {$data_bottom - $macro_halo - $mouth_depth}] $x1 $data_bottom]
}

puts [format "macros: escape channels %.2f um, rows %.3f um apart at y %.2f um, bands %.2f um" $channel $row_gap $middle \
  $band_height]

# SRAM nets
# Nets on SRAM pins weigh more in placement, so most of their drivers and loads stay in the SRAM's own
# band. Left at the plain weight, the placer drew bank 0's evict buffers towards the L2 pins on the south
# edge, and the read data of bank 0's SRAMs then ran the whole length of the escape channels, which
# overflowed.
set sram_net_weight 4
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$iterm isClocked]} {
      $net setWeight $sram_net_weight
    }
  }
}
