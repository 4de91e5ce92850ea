# SYNTHESIS FIGURES
# Standard cell area in um2 as the utilization targets count it. The
# derivative's first synthesis gave 3689.2 um2 and 7222 flops for the slice,
# and the controller's first synthesis 1930.8 um2 and 2994 flops. Each scan
# flop adds 0.0729 um2, and taps and end caps about 64 um2 a partition.
set scan_flop_growth 0.0729
set slice_cell_area [expr {3689.2 + 7222 * $scan_flop_growth + 64.0}]
set ctrl_cell_area [expr {1930.8 + 2994 * $scan_flop_growth + 64.0}]

# GROWTH TO THE ROUTED LAYOUT
# The first routed derivative slice held 5015.2 um2, 17.2% over its scan
# netlist, mostly hold buffers in front of the SRAM inputs and on the scan
# paths, and the clock tree. The controller's tables are shifted flop to
# flop with little logic between, so hold repair on those chains took it
# 8.3% over its scan netlist (2397 um2 routed against 2213 um2). Both
# outlines are sized on their routed areas.
set slice_cell_area [expr {$slice_cell_area * 1.172}]
set ctrl_cell_area [expr {$ctrl_cell_area * 1.083}]
set sram_area [expr {16.72 * 84.0}]

# TARGETS
set slice_utilization 0.44
set ctrl_utilization 0.58
set die_aspect 2.5

# MARGINS
set site_width 0.054
set row_height 0.27
set partition_margin_x 0.432             ;# partition core to its own edge
set partition_margin_y 1.08
set top_margin 1.08                      ;# top core to die edge
set west_strip 15.0
# All 256 egress bits cross the north strip's middle, where routing took up
# to 471 of its 601 horizontal tracks, while the south strip used at most 224
# of 572. The strips and channels are wider than that need, so that the top
# still routes with two tracks of every gcell of its own area taken away.
set south_strip 7.0
set north_strip 14.0
set channel 11.5
set east_margin 4.0

# Partitions sit on a grid common to the site and the M4 to M6 tracks, so
# their pins and straps land on the top's tracks.
set partition_grid_x 0.432
set partition_grid_y 0.192

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_nearest {value step} {
  return [expr {round($value / $step) * $step}]
}

# PARTITION HEIGHT
# Width and height of the die, W = aspect * H, give one quadratic in the
# core height h of the partitions, since each partition core is area / h wide.
set slice_core_area [expr {($slice_cell_area + 4 * $sram_area) / $slice_utilization}]
set ctrl_core_area [expr {$ctrl_cell_area / $ctrl_utilization}]
set fixed_height [expr {2 * $top_margin + $south_strip + $north_strip + 2 * $partition_margin_y}]
set fixed_width [expr {2 * $top_margin + $west_strip + 4 * $channel + $east_margin + 10 * $partition_margin_x}]
set qa $die_aspect
set qb [expr {$die_aspect * $fixed_height - $fixed_width}]
set qc [expr {-(4 * $slice_core_area + $ctrl_core_area)}]
set core_height [expr {(-$qb + sqrt($qb * $qb - 4 * $qa * $qc)) / (2 * $qa)}]
set core_height [snap_up $core_height [expr {2 * $row_height}]]

# PARTITION OUTLINES
set slice_core_width [snap_up [expr {$slice_core_area / $core_height}] $site_width]
set ctrl_core_width [snap_up [expr {$ctrl_core_area / $core_height}] $site_width]
set partition_height [expr {$core_height + 2 * $partition_margin_y}]
set slice_width [snap_up [expr {$slice_core_width + 2 * $partition_margin_x}] $partition_grid_x]
# One grid step is 1.3 points of the controller's utilization, so its width
# takes the nearest step rather than the next one up.
set ctrl_width [snap_nearest [expr {$ctrl_core_width + 2 * $partition_margin_x}] $partition_grid_x]
set ctrl_core_width [expr {$ctrl_width - 2 * $partition_margin_x}]

# TOP OUTLINE
# The row runs west strip, slice 0, slice 1, controller, slice 2, slice 3,
# with a channel between neighbours.
set row_x [snap_up [expr {$top_margin + $west_strip}] $partition_grid_x]
set row_y [snap_up [expr {$top_margin + $south_strip}] $partition_grid_y]
set partition_order {u_slice0 u_slice1 u_slot_ctrl u_slice2 u_slice3}
set partition_x {}
set x $row_x
foreach name $partition_order {
  lappend partition_x $x
  set width [expr {$name eq "u_slot_ctrl" ? $ctrl_width : $slice_width}]
  set x [snap_up [expr {$x + $width + $channel}] $partition_grid_x]
}
set row_end [expr {$x - $channel}]
set die_height [expr {max($row_y + $partition_height + $north_strip + $top_margin, ($row_end + $east_margin + $top_margin) / $die_aspect)}]
set die_height [snap_up $die_height $row_height]
set die_width [expr {$die_aspect * $die_height}]
