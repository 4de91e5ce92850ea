source flow/common.tcl
source flow/config/$level.tcl

set margin_db $::env(MARGIN_DB)
set margin_dir $::env(MARGIN_DIR)
set margin_tracks 2
file mkdir $margin_dir
set started [clock milliseconds]

proc elapsed {} {
  return [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# VIEWS
# A revision's top is read with the views of the partitions that it was
# built on, given as NAME=FOLDER words in MARGIN_BLOCKS.
set block_dirs {}
foreach block $block_cells {
  dict set block_dirs $block build/$block
}
if {[info exists ::env(MARGIN_BLOCKS)]} {
  foreach entry $::env(MARGIN_BLOCKS) {
    lassign [split $entry =] name dir
    dict set block_dirs $name $dir
  }
}
define_corners ss ff
foreach corner {ss ff} {
  set files [corner_libraries $corner]
  foreach block $block_cells {
    lappend files [dict get $block_dirs $block]/$block.$corner.lib
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
read_db $margin_db
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# A routed database is routed afresh, as at the flow's first global route.
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "margin: [file tail $margin_db], $unwired routed nets cleared"

# OLD MARKERS
# A database keeps the congestion markers of the last global route that left
# any, and the router writes those again into a later route's report when
# that route leaves none. The ECO's own route of min_contributors had left
# two, which the margin run then counted as its own. They go before the route.
set old_markers 0
foreach category [$block getMarkerCategories] {
  incr old_markers [$category getMarkerCount]
  odb::dbMarkerCategory_destroy $category
}
puts "margin: $old_markers markers of earlier runs removed"

# LAYERS
# As the routing stage sets them
set bottom_layer M2
set top_layer [lindex [split $signal_layers -] 1]
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_route_bottom-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set layers {}
for {set level [[$tech findLayer $bottom_layer] getRoutingLevel]} {$level <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level} {
  lappend layers [$tech findRoutingLayer $level]
}

# PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set partitions [lsort -integer -index 1 $partitions]
if {[llength $partitions] != 5} {
  error "margin: [llength $partitions] partitions found, five expected"
}
set pins {}
foreach partition $partitions {
  set inst [$block findInst [lindex $partition 0]]
  set top [lindex $partition 4]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [expr {abs($y - $top) < abs($y - [lindex $partition 2]) ? "north" : "south"}]
    lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] $edge \
      [expr {([$box xMin] + [$box xMax]) / 2}] $y]
  }
}

# FREE TRACKS
# Capacity less blockages and adjustments, per layer and gcell, from a
# route with every signal net set aside. For a horizontal layer the value at
# (i, j) belongs to the edge from gcell i to i + 1, for a vertical one to the
# edge from row j to j + 1.
proc free_tracks {} {
  set aside {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      $net setSpecial
      lappend aside $net
    }
  }
  global_route
  foreach net $aside {
    $net clearSpecial
  }
  set grid [$::block getGCellGrid]
  set free {}
  foreach layer $::layers {
    set values {}
    for {set j 0} {$j < $::rows} {incr j} {
      for {set i 0} {$i < $::columns} {incr i} {
        lappend values [expr {int([$grid getCapacity $layer $i $j] - [$grid getUsage $layer $i $j])}]
      }
    }
    dict set free [$layer getName] $values
  }
  return $free
}

# The grid only exists once the router has run.
set aside {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    $net setSpecial
    lappend aside $net
  }
}
global_route
foreach net $aside {
  $net clearSpecial
}
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

# TOP AREA
# A gcell belongs to the top unless it lies wholly inside a partition.
set own {}
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set inside 0
    foreach partition $partitions {
      lassign $partition name x0 y0 x1 y1
      if {[lindex $grid_x $i] >= $x0 && [lindex $grid_x [expr {$i + 1}]] <= $x1 &&
          [lindex $grid_y $j] >= $y0 && [lindex $grid_y [expr {$j + 1}]] <= $y1} {
        set inside 1
        break
      }
    }
    lappend own [expr {!$inside}]
  }
}

# An edge is cut when either of its gcells belongs to the top.
proc cut_edge {horizontal i j} {
  if {$horizontal} {
    if {$i >= $::columns - 1} {
      return 0
    }
    return [expr {[lindex $::own [expr {$j * $::columns + $i}]] || [lindex $::own [expr {$j * $::columns + $i + 1}]]}]
  }
  if {$j >= $::rows - 1} {
    return 0
  }
  return [expr {[lindex $::own [expr {$j * $::columns + $i}]] || [lindex $::own [expr {($j + 1) * $::columns + $i}]]}]
}

# Area of a cut edge, from the gcell of the top that it starts in. A gcell
# that reaches into a strip counts as strip.
proc edge_area {horizontal i j} {
  if {![lindex $::own [expr {$j * $::columns + $i}]]} {
    if {$horizontal} {
      incr i
    } else {
      incr j
    }
  }
  set row_bottom [lindex $::partitions 0 2]
  set row_top [lindex $::partitions 0 4]
  if {[lindex $::grid_y [expr {$j + 1}]] > $row_top} {
    return north
  }
  if {[lindex $::grid_y $j] < $row_bottom} {
    return south
  }
  if {[lindex $::grid_x $i] < [lindex $::partitions 0 1]} {
    return west
  }
  if {[lindex $::grid_x [expr {$i + 1}]] > [lindex $::partitions end 3]} {
    return east
  }
  return channels
}
set areas {north south west channels east}

proc microns {value} {
  return [format %.2f [expr {$value / 1000.0}]]
}

proc center {edges index} {
  return [expr {([lindex $edges $index] + [lindex $edges [expr {$index + 1}]]) / 2}]
}

# WIRES AND BLOCKAGES
# Shapes already on each layer, filed by the gcell rows (horizontal layers)
# or columns (vertical layers) that they come near, with what they are
set shapes {}
proc file_shape {layer x0 y0 x1 y1 cause} {
  set name [$layer getName]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set across [list [expr {$y0 - $reach}] [expr {$y1 + $reach}]]
    set along [list $x0 $x1]
    set edges $::grid_y
  } else {
    set across [list [expr {$x0 - $reach}] [expr {$x1 + $reach}]]
    set along [list $y0 $y1]
    set edges $::grid_x
  }
  set first [expr {max(0, [lsearch -bisect -integer $edges [lindex $across 0]])}]
  set last [expr {max(0, [lsearch -bisect -integer $edges [lindex $across 1]])}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend ::shapes $name,$index [concat $across $along [list $cause]]
  }
}
set routing_names [lmap layer $layers {$layer getName}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in $routing_names} {
    file_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] blockage
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        set via_layers [list [$via getBottomLayer] [$via getTopLayer]]
        set cause "[$net getName] via [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
      } else {
        set via_layers [list [$sbox getTechLayer]]
        set cause "[$net getName] strap [[$sbox getTechLayer] getName]"
      }
      foreach layer $via_layers {
        if {[$layer getName] in $routing_names} {
          file_shape $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $cause
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $routing_names} {
        file_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$bterm getName]"
      }
    }
  }
}

# Tracks of a layer inside one gcell row or column between two points along
# it, middle ones first: those that no shape comes near, then those that
# pass beside a shape, never those under one
proc open_tracks {layer index from to} {
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$::block findTrackGrid $layer]
  set edges [expr {$horizontal ? $::grid_y : $::grid_x}]
  set low [lindex $edges $index]
  set high [lindex $edges [expr {$index + 1}]]
  set half [expr {[$layer getWidth] / 2}]
  set reach [expr {$half + [$layer getSpacing]}]
  set tracks {}
  set patterns [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
  for {set pattern 0} {$pattern < $patterns} {incr pattern} {
    lassign [expr {$horizontal ? [$grid getGridPatternY $pattern] : [$grid getGridPatternX $pattern]}] origin count step
    for {set k [expr {max(0, ($low - $origin) / $step)}]} {$k < $count} {incr k} {
      set track [expr {$origin + $k * $step}]
      if {$track + $half > $high} break
      if {$track - $half < $low} continue
      set blocked 0
      if {[dict exists $::shapes [$layer getName],$index]} {
        foreach shape [dict get $::shapes [$layer getName],$index] {
          lassign $shape across_low across_high along_low along_high
          if {$along_low >= $to || $along_high <= $from} continue
          if {$track > $across_low + $reach && $track < $across_high - $reach} {
            set blocked 2
            break
          }
          if {$track > $across_low && $track < $across_high} {
            set blocked 1
          }
        }
      }
      lappend tracks [list $track $blocked]
    }
  }
  set middle [expr {($low + $high) / 2}]
  set order {}
  foreach tier {0 1} {
    set chosen [lmap entry $tracks {expr {[lindex $entry 1] == $tier ? [lindex $entry 0] : [continue]}}]
    lappend order {*}[lsort -command [list apply {{middle a b} {expr {abs($a - $middle) - abs($b - $middle)}}} $middle] $chosen]
  }
  return $order
}

# THE CUT
# Every cut edge is to lose exactly two tracks of what the router may use.
# A blockage one wire wide lies on each track taken, along a run of edges
# that take the same number of tracks. The router counts a blockage on the
# next edge too when it comes within a wire's reach (half a width and the
# spacing) of that edge's gcell center, so the blockage ends that reach and
# 2 database units short of the centers at either end of the run. On a layer
# with an adjustment the router takes its share of what the blockages leave,
# so such an edge may need three or four tracks blocked. After each round a
# route without nets gives the loss on every edge, and an edge that lost
# other than two (or all it had, where fewer were free) has its number
# corrected and runs on its own in the next round. Edges still off after
# five rounds are closed whole or have their capacity set below.
set reference [free_tracks]
puts "margin: free tracks read at [elapsed] s"

# FREE TRACKS BEFORE THE CUT
# Cut edges by area and by free tracks (0, 1, 2, 3 or more). An edge of a
# strip with one or two free tracks is listed with the shapes beside it,
# since only a cut that closes it whole can be exact there.
set thin [open $margin_dir/thin.rpt w]
foreach layer $layers {
  set name [$layer getName]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set along_edges [expr {$horizontal ? $grid_x : $grid_y}]
  set free [dict get $reference $name]
  set table {}
  set causes {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      if {![cut_edge $horizontal $i $j]} continue
      set tracks [lindex $free [expr {$j * $columns + $i}]]
      set area [edge_area $horizontal $i $j]
      dict incr table $area,[expr {min(max($tracks, 0), 3)}]
      if {$tracks < 1 || $tracks > $margin_tracks || $area ni {north south west}} continue
      set line [expr {$horizontal ? $j : $i}]
      set step [expr {$horizontal ? $i : $j}]
      set from [center $along_edges $step]
      set to [center $along_edges [expr {$step + 1}]]
      set near {}
      if {[dict exists $shapes $name,$line]} {
        foreach shape [dict get $shapes $name,$line] {
          lassign $shape across_low across_high along_low along_high cause
          if {$along_low >= $to || $along_high <= $from} continue
          if {$cause ni $near} {
            lappend near $cause
          }
        }
      }
      if {$near eq {}} {
        set near cells
      }
      set kinds [lsort -unique [lmap cause $near {regsub {^\S+ (strap|via)} $cause {\1}}]]
      dict incr causes "$area strip, [join $kinds { and }]"
      puts $thin [format "%s %s gcell (%d, %d) at (%s, %s) um, %d free, %s strip, beside %s" $name \
        [expr {$horizontal ? "horizontal" : "vertical"}] $i $j [microns [lindex $grid_x $i]] [microns [lindex $grid_y $j]] \
        $tracks $area [join $near {, }]]
    }
  }
  foreach area $areas {
    set counts [lmap tracks {0 1 2 3} {expr {[dict exists $table $area,$tracks] ? [dict get $table $area,$tracks] : 0}}]
    puts "margin:   $name $area free before the cut 0/1/2/3+: [join $counts /]"
  }
  dict for {cause count} $causes {
    puts "margin:   $name $count edges with 1 or 2 free in the $cause"
  }
}
close $thin

set blocked {}
set alone {}
foreach layer $layers {
  set name [$layer getName]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set counts {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend counts [expr {[cut_edge $horizontal $i $j] ? $margin_tracks : 0}]
    }
  }
  dict set blocked $name $counts
  dict set alone $name [lrepeat [llength $counts] 0]
}

# A run that has to close whole gets one blockage over every track of its
# gcell row or column, a wire wide beyond the outer tracks.
proc close_run {layer line from to} {
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$::block findTrackGrid $layer]
  set edges [expr {$horizontal ? $::grid_y : $::grid_x}]
  set low [lindex $edges $line]
  set high [lindex $edges [expr {$line + 1}]]
  set half [expr {[$layer getWidth] / 2}]
  set tracks {}
  set patterns [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
  for {set pattern 0} {$pattern < $patterns} {incr pattern} {
    lassign [expr {$horizontal ? [$grid getGridPatternY $pattern] : [$grid getGridPatternX $pattern]}] origin count step
    for {set k [expr {max(0, ($low - $origin) / $step)}]} {$k < $count} {incr k} {
      set track [expr {$origin + $k * $step}]
      if {$track >= $high} break
      if {$track >= $low} {
        lappend tracks $track
      }
    }
  }
  set tracks [lsort -integer $tracks]
  set low [expr {[lindex $tracks 0] - $half}]
  set high [expr {[lindex $tracks end] + $half}]
  if {$horizontal} {
    return [odb::dbObstruction_create $::block $layer $from $low $to $high]
  }
  return [odb::dbObstruction_create $::block $layer $low $from $high $to]
}

proc place_cut {} {
  set made {}
  set short 0
  foreach layer $::layers {
    set name [$layer getName]
    set half [expr {[$layer getWidth] / 2}]
    set reach [expr {$half + [$layer getSpacing]}]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set counts [dict get $::blocked $name]
    set keys [dict get $::alone $name]
    set lines [expr {$horizontal ? $::rows : $::columns}]
    set steps [expr {$horizontal ? $::columns : $::rows}]
    set along_edges [expr {$horizontal ? $::grid_x : $::grid_y}]
    for {set line 0} {$line < $lines} {incr line} {
      set step 0
      while {$step < $steps} {
        set index [expr {$horizontal ? $line * $::columns + $step : $step * $::columns + $line}]
        set count [lindex $counts $index]
        set key [lindex $keys $index]
        set first $step
        while {$step + 1 < $steps} {
          set next [expr {$horizontal ? $line * $::columns + $step + 1 : ($step + 1) * $::columns + $line}]
          if {[lindex $counts $next] != $count || [lindex $keys $next] != $key} break
          incr step
        }
        set last $step
        incr step
        if {$count == 0} continue
        set from [expr {[center $along_edges $first] + $reach + 2}]
        set to [expr {[center $along_edges [expr {$last + 1}]] - $reach - 2}]
        if {$count < 0} {
          lappend made [close_run $layer $line $from $to]
          continue
        }
        set tracks [lrange [open_tracks $layer $line $from $to] 0 [expr {$count - 1}]]
        if {[llength $tracks] < $count} {
          incr short
        }
        foreach track $tracks {
          if {$horizontal} {
            lappend made [odb::dbObstruction_create $::block $layer $from [expr {$track - $half}] $to [expr {$track + $half}]]
          } else {
            lappend made [odb::dbObstruction_create $::block $layer [expr {$track - $half}] $from [expr {$track + $half}] $to]
          }
        }
      }
    }
  }
  return [list $made $short]
}

for {set round 1} {$round <= 5} {incr round} {
  lassign [place_cut] cut short
  set checked [free_tracks]
  set wrong 0
  set summary {}
  foreach layer $layers {
    set name [$layer getName]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set before [dict get $reference $name]
    set after [dict get $checked $name]
    set counts [dict get $blocked $name]
    set keys [dict get $alone $name]
    set edges 0
    set emptied 0
    set layer_wrong 0
    set under 0
    for {set index 0} {$index < $rows * $columns} {incr index} {
      set i [expr {$index % $columns}]
      set j [expr {$index / $columns}]
      set free [lindex $before $index]
      set crossed [cut_edge $horizontal $i $j]
      set wanted [expr {$crossed ? min($margin_tracks, max($free, 0)) : 0}]
      if {($horizontal && $i == $columns - 1) || (!$horizontal && $j == $rows - 1)} continue
      set lost [expr {$free - [lindex $after $index]}]
      if {$crossed} {
        incr edges
        if {$free < $margin_tracks} {
          incr emptied
        }
      }
      if {$lost != $wanted} {
        incr layer_wrong
        if {$lost < $wanted} {
          incr under
        }
        if {$crossed} {
          lset counts $index [expr {max(0, [lindex $counts $index] + $wanted - $lost)}]
          lset keys $index [expr {$index + 1}]
        }
      }
    }
    dict set blocked $name $counts
    dict set alone $name $keys
    incr wrong $layer_wrong
    lappend summary "$name $edges edges, $emptied with fewer than $margin_tracks free, $layer_wrong off ($under short of the cut)"
  }
  puts "margin: round $round, [llength $cut] blockages, $short runs short of open tracks, $wrong edges off at [elapsed] s"
  foreach line $summary {
    puts "margin:   $line"
  }
  if {$wrong == 0 || $round == 5} break
  foreach obstruction $cut {
    odb::dbObstruction_destroy $obstruction
  }
}
if {$wrong != 0} {
  puts "margin: the blockages are not exact on $wrong gcell edges after $round rounds"
}

# CLOSING AND GCELL CAPACITY
# An edge that has to close but keeps tracks after the rounds gets one
# blockage over its whole gcell row or column. Where the blockages missed
# otherwise, the capacity of the edge is set through a
# region adjustment on its own gcell, drawn 5 database units inside it so
# that no other edge is touched. The router keeps the given share of the
# gcell's capacity (rounded down) on top of what blockages and layer
# adjustments hold, takes more with each further adjustment, and never
# leaves less than one track. A region adjustment can only take tracks, so
# edges that the blockages cut too deep lose their blockages first.
proc wanted_free {name horizontal i j} {
  set free [lindex [dict get $::reference $name] [expr {$j * $::columns + $i}]]
  if {[cut_edge $horizontal $i $j]} {
    return [expr {max($free - $::margin_tracks, 0)}]
  }
  return $free
}

set deep 0
set closed 0
foreach layer $layers {
  set name [$layer getName]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set after [dict get $checked $name]
  set counts [dict get $blocked $name]
  set keys [dict get $alone $name]
  for {set index 0} {$index < $rows * $columns} {incr index} {
    set i [expr {$index % $columns}]
    set j [expr {$index / $columns}]
    set target [wanted_free $name $horizontal $i $j]
    if {[lindex $counts $index] > 0 && [lindex $after $index] < $target} {
      lset counts $index 0
      lset keys $index [expr {$index + 1}]
      incr deep
    } elseif {[cut_edge $horizontal $i $j] && $target == 0 && [lindex $after $index] > 0} {
      lset counts $index -1
      lset keys $index -1
      incr closed
    }
  }
  dict set blocked $name $counts
  dict set alone $name $keys
}
if {$deep + $closed > 0} {
  foreach obstruction $cut {
    odb::dbObstruction_destroy $obstruction
  }
  lassign [place_cut] cut short
  set checked [free_tracks]
  puts "margin: blockages taken off $deep edges cut too deep, $closed edges closed whole, [llength $cut] blockages at [elapsed] s"
}

set microns_per_unit [expr {1.0 / [$block getDbUnitsPerMicron]}]
for {set round 1} {$round <= 3} {incr round} {
  set grid [$block getGCellGrid]
  set adjusted 0
  foreach layer $layers {
    set name [$layer getName]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set after [dict get $checked $name]
    for {set index 0} {$index < $rows * $columns} {incr index} {
      set i [expr {$index % $columns}]
      set j [expr {$index / $columns}]
      if {!([cut_edge $horizontal $i $j])} continue
      set target [wanted_free $name $horizontal $i $j]
      set excess [expr {[lindex $after $index] - $target}]
      if {$excess <= 0 || $target < 1} continue
      # Half a track below the share keeps the rounding on the safe side
      # where the router counts a track fewer than the grid reports.
      set keep [expr {1.0 - ($excess - 0.5) / [$grid getCapacity $layer $i $j]}]
      set box [list [expr {([lindex $grid_x $i] + 5) * $microns_per_unit}] [expr {([lindex $grid_y $j] + 5) * $microns_per_unit}] \
        [expr {([lindex $grid_x [expr {$i + 1}]] - 5) * $microns_per_unit}] [expr {([lindex $grid_y [expr {$j + 1}]] - 5) * $microns_per_unit}]]
      set_global_routing_region_adjustment $box -layer $name -adjustment [format %.4f $keep]
      incr adjusted
    }
  }
  if {$adjusted == 0} break
  set checked [free_tracks]
  puts "margin: capacity round $round, $adjusted gcell edges adjusted at [elapsed] s"
}

# EXACT CUT
# The free capacity after the cut, read again, must be exactly two tracks
# less than before (none where two or fewer were free) on every cut edge,
# and unchanged on every other edge.
set off_total 0
set inexact [open $margin_dir/inexact.rpt w]
foreach layer $layers {
  set name [$layer getName]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set after [dict get $checked $name]
  set before [dict get $reference $name]
  set counts [dict get $blocked $name]
  set off {}
  set kept 0
  set taken 0
  set outside 0
  for {set index 0} {$index < $rows * $columns} {incr index} {
    set i [expr {$index % $columns}]
    set j [expr {$index / $columns}]
    if {($horizontal && $i == $columns - 1) || (!$horizontal && $j == $rows - 1)} continue
    set target [wanted_free $name $horizontal $i $j]
    set free [lindex $after $index]
    if {$free == $target} continue
    incr off_total
    puts $inexact [format "%s gcell (%d, %d) at (%s, %s) um, %s, free %d before, %d after, %d wanted, blocked %d" $name $i $j \
      [microns [lindex $grid_x $i]] [microns [lindex $grid_y $j]] \
      [expr {[cut_edge $horizontal $i $j] ? [edge_area $horizontal $i $j] : "outside the cut"}] \
      [lindex $before $index] $free $target [lindex $counts $index]]
    if {![cut_edge $horizontal $i $j]} {
      incr outside
    } elseif {$free > $target} {
      incr kept
      dict incr off [edge_area $horizontal $i $j]
    } else {
      incr taken
      dict incr off [edge_area $horizontal $i $j]
    }
  }
  if {$kept + $taken + $outside > 0} {
    puts "margin:   $name off the exact cut: $kept keep tracks, $taken lost too many, $outside outside the cut changed ([join [lmap {area count} $off {string cat "$area $count"}] {, }])"
  }
}
close $inexact
puts "margin: $off_total gcell edges off the exact cut after blockages and capacity at [elapsed] s"
set cut_free $checked

# GLOBAL ROUTE
# MARGIN_ROUTE_ARGS carries the router's own options, such as one that keeps
# it from adding capacity on an overfull die, which would give back what
# the cut takes away. A route that ends over capacity stops with an error,
# and the reports below tell where.
set congestion $margin_dir/congestion.rpt
file delete $congestion
set route_args [expr {[info exists ::env(MARGIN_ROUTE_ARGS)] ? $::env(MARGIN_ROUTE_ARGS) : {}}]
if {[catch {global_route -congestion_report_file $congestion -verbose {*}$route_args} message]} {
  puts "margin: global route stopped: $message"
}
puts "margin: routed at [elapsed] s"

# WHERE
proc place_name {x y} {
  lassign [lindex $::partitions 0] name x0 row_bottom x1 row_top
  foreach partition $::partitions {
    lassign $partition name x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return "over $name"
    }
  }
  if {$y < $row_bottom} {
    return "south strip"
  }
  if {$y > $row_top} {
    return "north strip"
  }
  if {$x < [lindex $::partitions 0 1]} {
    return "west strip"
  }
  if {$x > [lindex $::partitions end 3]} {
    return "east margin"
  }
  for {set index 0} {$index < [llength $::partitions] - 1} {incr index} {
    if {$x > [lindex $::partitions $index 3] && $x < [lindex $::partitions [expr {$index + 1}] 1]} {
      return "channel between [lindex $::partitions $index 0] and [lindex $::partitions [expr {$index + 1}] 0]"
    }
  }
  return "unplaced"
}

proc nearest_pin {x y} {
  set best {}
  set nearest inf
  foreach pin $::pins {
    lassign $pin name edge px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best [format "%s on the %s pin edge, %.1f um" $name $edge [expr {$distance / 1000.0}]]
    }
  }
  return $best
}

# OVERFLOW BY LAYER
# Usage less what the blockages and adjustments hold gives the wires. Every
# cut edge may carry its free tracks before the cut less two (none where two
# or fewer were free), and every edge no more than the router had after the
# cut.
set grid [$block getGCellGrid]
set report [open $margin_dir/overflow.rpt w]
set layer_overflows 0
set over_counts {}
foreach layer $layers {
  set name [$layer getName]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set free [dict get $cut_free $name]
  set before [dict get $reference $name]
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set index [expr {$j * $columns + $i}]
      set capacity [lindex $free $index]
      set wires [expr {int([$grid getUsage $layer $i $j] - ([$grid getCapacity $layer $i $j] - $capacity))}]
      set limit $capacity
      if {[cut_edge $horizontal $i $j]} {
        set limit [expr {min($capacity, max([lindex $before $index] - $margin_tracks, 0))}]
      }
      if {$wires <= $limit} continue
      incr layer_overflows
      dict incr over_counts "$name [expr {[cut_edge $horizontal $i $j] ? [edge_area $horizontal $i $j] : "outside the cut"}]"
      set x1 [lindex $grid_x [expr {$horizontal ? $i + 2 : $i + 1}]]
      set y1 [lindex $grid_y [expr {$horizontal ? $j + 1 : $j + 2}]]
      set x0 [lindex $grid_x $i]
      set y0 [lindex $grid_y $j]
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set line [format "margin: overflow %s gcells (%s, %s) - (%s, %s) um limit %d capacity %d usage %d, %s, nearest pin %s" \
        $name [microns $x0] [microns $y0] [microns $x1] [microns $y1] $limit $capacity $wires [place_name $x $y] [nearest_pin $x $y]]
      puts $line
      puts $report $line
    }
  }
}

# OVERFLOW BY EDGE
# The router's own report, which sums the layers of one direction
set edge_overflows 0
if {[file exists $congestion]} {
  set handle [open $congestion]
  set text [read $handle]
  close $handle
  set markers [regexp -all -line {^\s*violation type} $text]
  foreach line [split $text \n] {
    if {[regexp {violation type: (\S+) congestion} $line -> kind]} {
      set capacity ""
    } elseif {[regexp {comment: capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
    } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1] && $capacity ne ""} {
      incr edge_overflows
      set x [expr {($x0 + $x1) * 500}]
      set y [expr {($y0 + $y1) * 500}]
      set found [format "margin: overflow %s edge (%s, %s) - (%s, %s) um capacity %d usage %d, %s, nearest pin %s" \
        [string tolower $kind] $x0 $y0 $x1 $y1 $capacity $usage [place_name $x $y] [nearest_pin $x $y]]
      puts $found
      puts $report $found
    }
  }
  if {$markers != $edge_overflows} {
    error "margin: $markers markers in $congestion, $edge_overflows read"
  }
}
close $report

dict for {where count} $over_counts {
  puts "margin:   $where: $count layer overflows"
}
puts "margin: $layer_overflows layer overflows, $edge_overflows edge overflows with $margin_tracks tracks cut, [elapsed] s in all"
if {$layer_overflows + $edge_overflows > 0} {
  error "margin: the top overflows with $margin_tracks tracks cut from its own area"
}
if {$off_total > 0} {
  error "margin: the cut is not exact on $off_total gcell edges"
}
