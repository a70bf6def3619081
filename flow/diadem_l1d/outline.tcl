# Top outline
# West to east the core holds slice 0, slice 1, the scheduler, slice 2 and slice 3 at the full core
# height, with a channel between neighbours and along every die edge.

set slice_master [[ord::get_db] findMaster l1d_slice]
set scheduler_master [[ord::get_db] findMaster l1d_sched]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set scheduler_width [expr {[$scheduler_master getWidth] / double($dbu)}]
set partition_height [expr {[$slice_master getHeight] / double($dbu)}]

# Partition heights
# A partition's side pins must lie on the top's tracks. The slices' pins are on M4, whose tracks repeat
# every 0.048 um, and the scheduler's on M2, whose tracks repeat with the rows every 0.27 um. Each sits as
# high as its grid allows within the south channel, and the die ends one channel above the lower one.
set m4_pitch 0.048
set slice_y [expr {floor($south_channel_height / $m4_pitch + 1e-6) * $m4_pitch}]
set scheduler_y [expr {floor($south_channel_height / $row_height + 1e-6) * $row_height}]

# Each partition also moves west by less than 0.144 um, the common multiple of the M3 and M5 pitches,
# to put its north and south pins on the top's tracks (macros.tcl). The die gives up that much for each
# of the five, so that the east channel stays within its width as well.
set alignment_step 0.144
set die_width [expr {4 * $slice_width + $scheduler_width + 6 * $channel_width - 5 * $alignment_step}]
set die_height [expr {min($slice_y, $scheduler_y) + $partition_height + $channel_width}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
