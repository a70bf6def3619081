# Top outline
# West to east the core holds slice 0, slice 1, the scheduler, slice 2 and slice 3 at the full core
# height, with a channel between neighbours and along every die edge.

set slice_master [[ord::get_db] findMaster l1d_slice]
set scheduler_master [[ord::get_db] findMaster l1d_sched]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set scheduler_width [expr {[$scheduler_master getWidth] / double($dbu)}]
set partition_height [expr {[$slice_master getHeight] / double($dbu)}]

set die_width [expr {4 * $slice_width + $scheduler_width + 6 * $channel_width}]
set die_height [expr {$partition_height + 2 * $channel_width}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
