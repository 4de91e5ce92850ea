# Usage: LEVEL=bodrum_inr [REPORTS=build/signoff] [LAYOUTS="LEVEL=DEF ..."] [RUNS="LEVEL=RUN ..."]
#        openroad -no_init -exit scripts/check_targets.tcl
# A revision names each level's final layout and sign-off run folder. By default they are the base's,
# build/LEVEL/7_final.def and REPORTS/LEVEL. A partition's LEF lies beside its layout.
set level $::env(LEVEL)
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/signoff"}]
set layouts {}
set runs {}
foreach entry [expr {[info exists ::env(LAYOUTS)] ? $::env(LAYOUTS) : ""}] {
  dict set layouts {*}[split $entry =]
}
foreach entry [expr {[info exists ::env(RUNS)] ? $::env(RUNS) : ""}] {
  dict set runs {*}[split $entry =]
}
proc layout_of {name} {
  return [expr {[dict exists $::layouts $name] ? [dict get $::layouts $name] : "build/$name/7_final.def"}]
}
proc run_of {name} {
  return $::reports/[expr {[dict exists $::runs $name] ? [dict get $::runs $name] : $name}]
}
set def [layout_of $level]
set platform $::env(FLOW_HOME)/platforms/asap7
package require json

set passed 0
set failed 0
proc verdict {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}
proc finish {} {
  puts "$::passed passed, $::failed failed"
  puts [expr {$::failed ? "TARGETS FAIL" : "TARGETS PASS"}]
  exit [expr {$::failed > 0}]
}

# SPECIFICATION FIGURES
# The outline is sized from the routed cell area, so only the grid's
# rounding of the partition width separates utilization from its target.
# One step of the grid is 1.3 points of the controller and 0.3 of a slice.
set utilization_targets {inr_slice 0.44 inr_slot_ctrl 0.58}
set utilization_tolerance 0.01
set slvt_limit 0.35
set channel_limit 12.0
set aspect_target 2.5
set aspect_tolerance 0.01
set ir_limits {bodrum_inr 1.0 inr_slice 2.0 inr_slot_ctrl 2.0}
set ir_rail_budget 3.0
# The derivative holds each slice to 30,500 placed cells.
set cell_limits {inr_slice 30500}
# Reach of the spare clusters, Manhattan, as the specification derives it
set spare_reach_limits {inr_slice 52 inr_slot_ctrl 27 bodrum_inr 165}

# LAYOUT
if {![file exists $def]} {
  verdict 0 layout "no routed layout at $def"
  finish
}
set block_cells {}
source flow/common.tcl
source flow/config/$level.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach partition $block_cells {
  read_lef [file dirname [layout_of $partition]]/$partition.lef
}
read_def $def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
verdict [expr {$routed > 0}] routed "$routed signal nets with routing in $def"

# UTILIZATION
# Standard cells with taps plus macros over the core, fill and decap left out.
if {[dict exists $utilization_targets $level]} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match {F*ILLER*} [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  set target [dict get $utilization_targets $level]
  verdict [expr {abs($utilization - $target) <= $utilization_tolerance}] utilization \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% within %.0f points" \
      [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $target}] \
      [expr {100 * $utilization_tolerance}]]
}

# THRESHOLD VOLTAGE
# Every cell of the netlist counts, that is every instance with a signal pin
# apart from macros and partitions.
set flavours {R 0 L 0 SL 0}
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} continue
  incr logic_cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set slvt_share [expr {$logic_cells ? double([dict get $flavours SL]) / $logic_cells : 1.0}]
verdict [expr {$logic_cells > 0 && $slvt_share <= $slvt_limit}] slvt_share \
  [format "%.1f%% of %d cells (RVT %d, LVT %d, SLVT %d), at most %.0f%%" [expr {100 * $slvt_share}] $logic_cells \
    [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] [expr {100 * $slvt_limit}]]

if {[dict exists $cell_limits $level]} {
  set limit [dict get $cell_limits $level]
  verdict [expr {$logic_cells > 0 && $logic_cells <= $limit}] placed_cells \
    [format "%d cells without taps and end caps, at most %d" $logic_cells $limit]
}

# SPARE CELLS
# The clusters that flow/spares.tcl placed, held to the count, mix, clocks,
# chains, ties and reach that the level's settings and the specification
# give. They count apart from the function's cells.
set spares {}
set expected_flops {}
set expected_clusters 0
foreach area $spare_areas {
  lassign $area box columns rows clocks
  incr expected_clusters [expr {$columns * $rows}]
  foreach clock $clocks {
    dict incr expected_flops $clock [expr {$columns * $rows}]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    dict lappend spares $cluster $inst
  }
}
verdict [expr {[dict size $spares] == $expected_clusters}] spare_clusters \
  "[dict size $spares] clusters, $expected_clusters in the settings"

# The clock port behind a clock pin through buffers and inverters alone, or "" where a gate stands between
proc ungated_clock {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A metal-only revision names the spares that it used, as NAME and master per line. Those are checked to
# be spares of the settings and are left out of the tie and open-output rules.
set used_spares {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set handle [open $::env(SPARES_USED)]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} continue
    lassign [split $line \t] name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      verdict 0 spares_used "$name ($master) named as used is no spare of this layout"
      continue
    }
    dict set used_spares $name 1
  }
  close $handle
}

set mix [lsort $spare_gate_cells]
set spare_count 0
set flop_counts {}
set faults {}
set centres {}
dict for {cluster insts} $spares {
  set gates {}
  set tie ""
  set x 0.0
  set y 0.0
  foreach inst $insts {
    incr spare_count
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x [expr {$x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set y [expr {$y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    if {$master eq $spare_tie_cell} {
      set tie [[$inst findITerm L] getNet]
    } elseif {$master eq $spare_flop_cell} {
    } else {
      lappend gates $master
    }
  }
  lappend centres [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}] $cluster]
  if {[lsort $gates] ne $mix} {
    lappend faults "cluster $cluster holds [lsort $gates]"
  }
  if {$tie eq "" || $tie eq "NULL"} {
    lappend faults "cluster $cluster has no tie net"
    continue
  }
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {$master eq $spare_tie_cell} continue
    if {[dict exists $used_spares [$inst getName]]} {
      if {$master eq $spare_flop_cell} {
        set clock [ungated_clock [[$inst findITerm CLK] getNet]]
        if {$clock eq ""} {
          lappend faults "[$inst getName] is not on an ungated leaf"
        } else {
          dict incr flop_counts $clock
        }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {$master eq $spare_flop_cell} {
        if {$pin eq "D" && $net ne $tie} {
          lappend faults "[$inst getName]/D is not tied"
        } elseif {$pin eq "CLK"} {
          set clock [ungated_clock $net]
          if {$clock eq ""} {
            lappend faults "[$inst getName] is not on an ungated leaf"
          } else {
            dict incr flop_counts $clock
          }
        } elseif {$pin eq "SI" && ($net eq "NULL" || $net eq $tie)} {
          lappend faults "[$inst getName] is on no chain"
        } elseif {$pin eq "QN" && ($net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
          lappend faults "[$inst getName] drives no chain"
        }
      } elseif {[$mterm getIoType] eq "INPUT" && $net ne $tie} {
        lappend faults "[$inst getName]/$pin is not tied"
      } elseif {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend faults "[$inst getName]/$pin drives a load"
      }
    }
  }
}
verdict [expr {[llength $faults] == 0 && $spare_count > 0}] spare_cells \
  "$spare_count cells, [dict size $used_spares] used by the revision, [llength $faults] faults [lrange $faults 0 3]"
set flops_text {}
set flops_right [expr {[dict size $flop_counts] == [dict size $expected_flops]}]
dict for {clock count} $expected_flops {
  set found [expr {[dict exists $flop_counts $clock] ? [dict get $flop_counts $clock] : 0}]
  lappend flops_text "$found of $count on $clock"
  if {$found != $count} {
    set flops_right 0
  }
}
verdict $flops_right spare_flops "[join $flops_text {, }], each on an ungated leaf"
set function_cells [expr {$logic_cells - $spare_count}]
set spare_share [expr {$logic_cells ? 100.0 * $spare_count / $logic_cells : 100.0}]
verdict [expr {$spare_count > 0 && $spare_share < 1.0}] spare_share \
  [format "%d spare cells and %d function cells, %.2f%% spare, under 1%%" $spare_count $function_cells $spare_share]

# Reach: every function cell within the stated Manhattan distance of a cluster's centre
set farthest 0.0
set farthest_name ""
if {[llength $centres]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set cx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set cy [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set nearest inf
    foreach centre $centres {
      set distance [expr {abs($cx - [lindex $centre 0]) + abs($cy - [lindex $centre 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_name [$inst getName]
    }
  }
}
set spare_reach [dict get $spare_reach_limits $level]
verdict [expr {[llength $centres] > 0 && $farthest <= $spare_reach}] spare_reach \
  [format "every function cell within %.1f um of a cluster (farthest %s), at most %.0f um" $farthest $farthest_name $spare_reach]

if {$level eq "bodrum_inr"} {
  # SPARES IN THE STRIPS
  set row_bottom inf
  set row_top_edge 0
  set row_west inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set row_bottom [expr {min($row_bottom, [um [$box yMin]])}]
      set row_top_edge [expr {max($row_top_edge, [um [$box yMax]])}]
      set row_west [expr {min($row_west, [um [$box xMin]])}]
    }
  }
  set in_channels {}
  dict for {cluster insts} $spares {
    foreach inst $insts {
      set box [$inst getBBox]
      if {[um [$box yMax]] > $row_bottom && [um [$box yMin]] < $row_top_edge && [um [$box xMax]] > $row_west} {
        lappend in_channels [$inst getName]
      }
    }
  }
  verdict [expr {[llength $in_channels] == 0}] spares_in_strips \
    "[llength $in_channels] spare cells beside the partitions' row outside the west strip [lrange $in_channels 0 3]"

  # OUTLINE
  set die [$block getDieArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  verdict [expr {abs($aspect / $aspect_target - 1) <= $aspect_tolerance}] aspect \
    [format "%.4f (%.3f x %.3f um), %.1f within %.0f%%" $aspect [um [$die dx]] [um [$die dy]] $aspect_target \
      [expr {100 * $aspect_tolerance}]]

  # CHANNELS
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $block_cells} {
      lappend boxes [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] [$inst getName]]
    }
  }
  verdict [expr {[llength $boxes] == 5}] partitions "[llength $boxes] partitions placed, 5 expected"
  set boxes [lsort -real -index 0 $boxes]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set gap [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]
    verdict [expr {$gap > 0 && $gap <= $channel_limit}] channel \
      [format "%s to %s %.3f um, at most %.0f" [lindex $boxes [expr {$i - 1}] 2] [lindex $boxes $i 2] $gap $channel_limit]
  }

  # M7 RESERVATION
  # Every wire and via that touches M7, signal routing and straps alike, must
  # keep the layer's spacing from a wire on each NIC track.
  set m7 [$tech findLayer M7]
  set pitch [expr {$nic_track_pitch * $dbu}]
  set first [expr {round($nic_track_offset * $dbu)}]
  set half_width [expr {[$m7 getWidth] / 2}]
  set spacing [$m7 getSpacing]
  set shapes {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layers {}
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        if {"M7" ni $layers} continue
        if {[$box isVia]} {
          # A via's box includes the enclosure on its other layer; its M7 part is a wire's width.
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend shapes [list [expr {$centre - $half_width}] [expr {$centre + $half_width}] "[$net getName] via"]
        } else {
          lappend shapes [list [$box xMin] [$box xMax] [$net getName]]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set previous ""
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
      if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_SHORT ||
          $opcode == $::odb::dbWireDecoder_VWIRE || $opcode == $::odb::dbWireDecoder_JUNCTION} {
        set previous ""
      } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
        set x [lindex [$decoder getPoint] 0]
        if {[[$decoder getLayer] getName] eq "M7"} {
          if {$previous ne ""} {
            lappend shapes [list [expr {min($x, $previous) - $half_width}] [expr {max($x, $previous) + $half_width}] [$net getName]]
          }
          set previous $x
        } else {
          set previous ""
        }
      } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA || $opcode == $::odb::dbWireDecoder_VIA} {
        set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        if {"M7" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] && $previous ne ""} {
          lappend shapes [list [expr {$previous - $half_width}] [expr {$previous + $half_width}] "[$net getName] via"]
        }
        set previous ""
      } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
        if {[[$decoder getLayer] getName] eq "M7" && $previous ne ""} {
          lappend shapes [list $previous $previous "[$net getName] patch"]
        }
      }
    }
  }
  set clashes {}
  foreach shape $shapes {
    lassign $shape x0 x1 name
    set index [expr {int(ceil(($x0 - $spacing - $half_width - $first) / $pitch))}]
    set x [expr {round($first + $index * $pitch)}]
    if {$x - $half_width < $x1 + $spacing && $x + $half_width > $x0 - $spacing} {
      lappend clashes [format "%s at %.3f" $name [um $x0]]
    }
  }
  verdict [expr {[llength $clashes] == 0}] m7_reservation \
    "[llength $shapes] M7 wires and vias, [llength $clashes] on or beside a NIC track [lrange $clashes 0 3]"
}

# IR DROP
# Each level's whole sign-off run gives its own drop, and the top's share and
# a partition's own must fit the rail's 3% together.
proc run_figure {level name} {
  set path [run_of $level]/report.json
  if {![file exists $path]} {
    return [list "" "no whole sign-off run at $path"]
  }
  set report [json::json2dict [read [set handle [open $path]]][close $handle]]
  if {[dict exists $report not_run] && "ir" in [dict get $report not_run]} {
    return [list "" "the run at $path left the ir check out"]
  }
  set layout [layout_of $level]
  if {![dict exists $report inputs $layout] ||
      [dict get $report inputs $layout] ne [lindex [exec sha256sum $layout] 0]} {
    return [list "" "the run at $path was not made on the current $layout"]
  }
  if {![dict exists $report figures $name]} {
    return [list "" "$path has no figure $name"]
  }
  return [list [dict get $report figures $name] $path]
}
lassign [run_figure $level ir_drop_pct] drop source
if {$drop eq ""} {
  verdict 0 ir_drop $source
} else {
  set limit [dict get $ir_limits $level]
  verdict [expr {$drop <= $limit}] ir_drop [format "%.2f%% from %s, at most %.1f%%" $drop $source $limit]
}
if {$level eq "bodrum_inr" && $drop ne ""} {
  set worst 0.0
  set missing {}
  foreach partition $block_cells {
    lassign [run_figure $partition ir_drop_pct] partition_drop partition_source
    if {$partition_drop eq ""} {
      lappend missing $partition_source
    } else {
      set worst [expr {max($worst, $partition_drop)}]
    }
  }
  if {[llength $missing]} {
    verdict 0 ir_split [join $missing "; "]
  } else {
    verdict [expr {$drop + $worst <= $ir_rail_budget}] ir_split \
      [format "top %.2f%% plus the worst partition's %.2f%%, at most %.1f%%" $drop $worst $ir_rail_budget]
  }
}

finish
