# SPARE CELLS
# Clusters of spare gates and scan flops for metal-only changes, one at the
# middle of each box of a grid over the level's standard-cell areas. Each
# cluster takes the free sites nearest its point, found by query among the
# fixed cells, halos and blockages, and is placed FIRM so that the placer
# and the legalizer work round it. Inputs go to a tie cell of the cluster
# and outputs stay open. A flop takes D from the tie, SE from scan_en and
# its clock from the clock port's net, so the tree builder gives it an
# ungated leaf and the stitcher a place in a chain of that clock.
namespace eval spares {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable dbu [$block getDbUnitsPerMicron]
  variable obstacles {}
  variable placed 0
  variable flops {}

  proc master {name} {
    variable db
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no cell $name in the libraries"
    }
    return $master
  }

  # Fixed cells with their halos, and hard blockages, as boxes
  proc read_obstacles {} {
    variable block
    variable obstacles
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
      set box [$inst getBBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        set x0 [expr {$x0 - [$halo xMin]}]
        set y0 [expr {$y0 - [$halo yMin]}]
        set x1 [expr {$x1 + [$halo xMax]}]
        set y1 [expr {$y1 + [$halo yMax]}]
      }
      lappend obstacles [list $x0 $y0 $x1 $y1]
    }
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Free stretches of a row between x0 and x1, site aligned
  proc free_stretches {row x0 x1} {
    variable obstacles
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set low [expr {max($x0, [$box xMin])}]
    set high [expr {min($x1, [$box xMax])}]
    set low [expr {$origin_x + int(ceil(double($low - $origin_x) / $site)) * $site}]
    set high [expr {$origin_x + int(floor(double($high - $origin_x) / $site)) * $site}]
    set taken {}
    foreach obstacle $obstacles {
      lassign $obstacle ox0 oy0 ox1 oy1
      if {$oy0 >= [$box yMax] || $oy1 <= [$box yMin] || $ox1 <= $low || $ox0 >= $high} continue
      lappend taken [list $ox0 $ox1]
    }
    set stretches {}
    set start $low
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span ox0 ox1
      set end [expr {$origin_x + int(floor(double($ox0 - $origin_x) / $site)) * $site}]
      if {$end > $start} {
        lappend stretches [list $start $end]
      }
      set start [expr {max($start, $origin_x + int(ceil(double($ox1 - $origin_x) / $site)) * $site)}]
    }
    if {$high > $start} {
      lappend stretches [list $start $high]
    }
    return $stretches
  }

  # Left edge of the site-aligned run of the given width nearest x in a row, or ""
  proc nearest_fit {row x width x0 x1} {
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set best ""
    set distance inf
    foreach stretch [free_stretches $row $x0 $x1] {
      lassign $stretch low high
      if {$high - $low < $width} continue
      set left [expr {min(max($x - $width / 2, $low), $high - $width)}]
      set left [expr {$origin_x + int(floor(double($left - $origin_x) / $site)) * $site}]
      if {$left < $low} {
        incr left $site
      }
      set gap [expr {abs($left + $width / 2 - $x)}]
      if {$gap < $distance} {
        set distance $gap
        set best $left
      }
    }
    return $best
  }

  # Cells of one row of a cluster, placed side by side from the left edge
  proc place_run {row left insts} {
    variable obstacles
    set x $left
    lassign [$row getOrigin] origin_x origin_y
    foreach inst $insts {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $origin_y
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr x [[$inst getMaster] getWidth]
    }
  }

  proc run_width {insts} {
    set width 0
    foreach inst $insts {
      incr width [[$inst getMaster] getWidth]
    }
    return $width
  }

  # Two neighbouring rows nearest the point that both hold their half of the
  # cluster inside the box
  proc place_cluster {name insts x y box} {
    variable block
    lassign $box x0 y0 x1 y1
    set half [expr {([llength $insts] + 1) / 2}]
    set lower [lrange $insts 0 [expr {$half - 1}]]
    set upper [lrange $insts $half end]
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
      lappend rows [list [$box yMin] $row [$box yMax]]
    }
    set rows [lsort -integer -index 0 $rows]
    set order {}
    for {set index 0} {$index < [llength $rows] - 1} {incr index} {
      set middle [lindex $rows [expr {$index + 1}] 0]
      if {$middle != [lindex $rows $index 2]} continue
      lappend order [list [expr {abs($middle - $y)}] $index]
    }
    foreach entry [lsort -integer -index 0 $order] {
      set index [lindex $entry 1]
      set first [lindex $rows $index 1]
      set second [lindex $rows [expr {$index + 1}] 1]
      set left_first [nearest_fit $first $x [run_width $lower] $x0 $x1]
      set left_second [nearest_fit $second $x [run_width $upper] $x0 $x1]
      if {$left_first eq "" || $left_second eq ""} continue
      place_run $first $left_first $lower
      place_run $second $left_second $upper
      return
    }
    error "spares: no free sites for cluster $name in its box"
  }

  proc tie_inputs {inst net} {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      $iterm connect $net
    }
  }

  proc port_net {name} {
    variable block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "spares: no net on port $name"
    }
    return [$bterm getNet]
  }

  proc add_cluster {name x y box clocks} {
    variable block
    variable placed
    variable flops
    set insts {}
    set tie [odb::dbInst_create $block [master $::spare_tie_cell] ${name}_tie]
    foreach clock $clocks {
      set flop [odb::dbInst_create $block [master $::spare_flop_cell] ${name}_flop_$clock]
      lappend insts $flop
      dict lappend flops $clock $flop
    }
    set counts {}
    foreach cell $::spare_gate_cells {
      set kind [string tolower [lindex [split $cell _] 0]]
      dict incr counts $kind
      lappend insts [odb::dbInst_create $block [master $cell] ${name}_${kind}_[dict get $counts $kind]]
    }
    lappend insts $tie
    place_cluster $name $insts $x $y $box

    set tie_net [odb::dbNet_create $block ${name}_tie_lo]
    [$tie findITerm L] connect $tie_net
    foreach inst $insts {
      if {$inst eq $tie || [string match *_flop_* [$inst getName]]} continue
      tie_inputs $inst $tie_net
    }
    foreach clock $clocks {
      set flop [$block findInst ${name}_flop_$clock]
      [$flop findITerm D] connect $tie_net
      [$flop findITerm SE] connect [port_net scan_en]
      [$flop findITerm CLK] connect [port_net $clock]
    }
    foreach inst $insts {
      if {![string match *_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
      }
    }
    $tie_net setDoNotTouch 1
    incr placed [llength $insts]
  }
}

spares::read_obstacles
set spare_clusters 0
foreach area $spare_areas {
  lassign $area box columns rows clocks
  lassign $box x0 y0 x1 y1
  set box_dbu [lmap value $box {expr {round($value * $spares::dbu)}}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round(($x0 + ($column + 0.5) * ($x1 - $x0) / $columns) * $spares::dbu)}]
      set y [expr {round(($y0 + ($row + 0.5) * ($y1 - $y0) / $rows) * $spares::dbu)}]
      spares::add_cluster [format spare_%02d $spare_clusters] $x $y $box_dbu $clocks
      incr spare_clusters
    }
  }
}
set spare_flop_counts {}
dict for {clock insts} $spares::flops {
  lappend spare_flop_counts "[llength $insts] on $clock"
}
puts "spares: $spare_clusters clusters, $spares::placed cells, flops [join $spare_flop_counts {, }]"
