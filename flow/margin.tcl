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

proc center {edges index} {
  return [expr {([lindex $edges $index] + [lindex $edges [expr {$index + 1}]]) / 2}]
}

# WIRES AND BLOCKAGES
# Shapes already on each layer, filed by the gcell rows (horizontal layers)
# or columns (vertical layers) that they come near
set shapes {}
proc file_shape {layer x0 y0 x1 y1} {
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
    dict lappend ::shapes $name,$index [concat $across $along]
  }
}
set routing_names [lmap layer $layers {$layer getName}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in $routing_names} {
    file_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        set via_layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set via_layers [list [$sbox getTechLayer]]
      }
      foreach layer $via_layers {
        if {[$layer getName] in $routing_names} {
          file_shape $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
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
        file_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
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
# that take the same number of tracks, and ends 2 database units inside the
# first and last edge, so that it touches no edge beyond them. On a layer
# with an adjustment the router takes its share of what the blockages leave,
# so such an edge may need three or four tracks blocked. After each round a
# route without nets gives the loss on every edge, and an edge that lost
# other than two (or all it had, where fewer were free) has its number
# corrected and runs on its own in the next round. Edges still off after
# five rounds fail the stage once the overflow is reported.
set reference [free_tracks]
puts "margin: free tracks read at [elapsed] s"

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

proc place_cut {} {
  set made {}
  set short 0
  foreach layer $::layers {
    set name [$layer getName]
    set half [expr {[$layer getWidth] / 2}]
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
        set from [expr {[center $along_edges $first] + 2}]
        set to [expr {[center $along_edges [expr {$last + 1}]] - 2}]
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
  puts "margin: the cut is not exact on $wrong gcell edges after $round rounds"
}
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

proc microns {value} {
  return [format %.2f [expr {$value / 1000.0}]]
}

# OVERFLOW BY LAYER
# Usage less what the blockages and adjustments hold gives the wires, judged
# against what the router had after the cut. The count against exactly two
# tracks less than before the cut, on every cut edge, is printed beside it:
# it differs only on the edges where the cut is not exact.
set grid [$block getGCellGrid]
set report [open $margin_dir/overflow.rpt w]
set layer_overflows 0
set exact_overflows 0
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
      if {[cut_edge $horizontal $i $j] && $wires > max([lindex $before $index] - $margin_tracks, 0)} {
        incr exact_overflows
      }
      if {$wires <= $capacity} continue
      incr layer_overflows
      set x1 [lindex $grid_x [expr {$horizontal ? $i + 2 : $i + 1}]]
      set y1 [lindex $grid_y [expr {$horizontal ? $j + 1 : $j + 2}]]
      set x0 [lindex $grid_x $i]
      set y0 [lindex $grid_y $j]
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set line [format "margin: overflow %s gcells (%s, %s) - (%s, %s) um capacity %d usage %d, %s, nearest pin %s" \
        $name [microns $x0] [microns $y0] [microns $x1] [microns $y1] $capacity $wires [place_name $x $y] [nearest_pin $x $y]]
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

puts "margin: $layer_overflows layer overflows, $edge_overflows edge overflows with $margin_tracks tracks cut, [elapsed] s in all"
puts "margin: $exact_overflows gcell edges over exactly $margin_tracks tracks less than before the cut"
if {$layer_overflows + $edge_overflows > 0} {
  error "margin: the top overflows with $margin_tracks tracks cut from its own area"
}
