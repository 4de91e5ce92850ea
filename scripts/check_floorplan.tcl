# Usage: LEVEL=inr_slice [DEF=build/inr_slice/4_place.def] openroad -exit scripts/check_floorplan.tcl
set level $::env(LEVEL)
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/$level/4_place.def"}]
set platform $::env(FLOW_HOME)/platforms/asap7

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

# SPECIFICATION FIGURES
set targets {inr_slice 0.44 inr_slot_ctrl 0.58}
set top_layers {inr_slice M6 inr_slot_ctrl M6 bodrum_inr M7}
set chain_counts {inr_slice {clk 8} inr_slot_ctrl {clk 4} bodrum_inr {clk 3 pclk 1}}
set utilization_tolerance 0.04
set aspect_tolerance 0.01
set channel_limit 12.0
set chain_limit 1200

# DESIGN
set block_cells {}
source flow/config/$level.tcl
if {![file exists $def]} {
  verdict 0 design "no layout at $def"
  puts "$passed passed, $failed failed"
  exit 1
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach block $block_cells {
  read_lef build/$block/$block.lef
}
read_def $def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc centre_x {box} {
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
proc centre_y {box} {
  return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc near {a b} {
  return [expr {abs($a - $b) < 0.0015}]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_ok [expr {[near [um [$die xMin]] [lindex $die_box 0]] && [near [um [$die yMin]] [lindex $die_box 1]] &&
  [near [um [$die xMax]] [lindex $die_box 2]] && [near [um [$die yMax]] [lindex $die_box 3]]}]
verdict $die_ok outline [format "die %.3f x %.3f um, config %s" [um [$die dx]] [um [$die dy]] $die_box]
if {$level eq "bodrum_inr"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  verdict [expr {abs($aspect / 2.5 - 1) <= $aspect_tolerance}] aspect [format "%.4f, 2.5 within %.0f%%" $aspect [expr {100 * $aspect_tolerance}]]
}

# UTILIZATION
# Standard cells with taps plus macros over the core, fill and decap left out.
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
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {[dict exists $targets $level]} {
  set target [dict get $targets $level]
  verdict [expr {$utilization_target == $target}] utilization_setting "config $utilization_target, specification $target"
  verdict [expr {abs($utilization - $target) <= $utilization_tolerance}] utilization \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% within %.0f points" \
      [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $target}] [expr {100 * $utilization_tolerance}]]
} else {
  puts "INFO utilization: [format %.1f%% [expr {100 * $utilization}]] of the top's core, no target"
}

# MACROS
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set placed_macros {}
foreach place $macro_places {
  lassign $place master pattern x y orientation
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    verdict 0 macro "$pattern matches [llength $found] instances of $master"
    continue
  }
  set inst [lindex $found 0]
  set name [$inst getName]
  lappend placed_macros $inst
  set box [$inst getBBox]
  set at_place [expr {[near [um [$box xMin]] $x] && [near [um [$box yMin]] $y]}]
  verdict [expr {$at_place && [$inst getOrient] eq $orientation && [$inst getPlacementStatus] in {FIRM FIXED}}] macro \
    [format "%s at (%.3f, %.3f) %s %s, config (%.3f, %.3f) %s" $name [um [$box xMin]] [um [$box yMin]] \
      [$inst getOrient] [$inst getPlacementStatus] $x $y $orientation]
  if {$level eq "bodrum_inr"} continue
  set grid_x [expr {([um [$box xMin]] - $core_x0) / $site_width}]
  set grid_y [expr {([um [$box yMin]] - $core_y0) / $row_height}]
  set on_grid [expr {abs($grid_x - round($grid_x)) < 0.01 && abs($grid_y - round($grid_y)) < 0.01}]
  set flush [expr {[near [um [$box xMin]] $core_x0] || ($core_x1 - [um [$box xMax]] >= 0 && $core_x1 - [um [$box xMax]] < $site_width)}]
  verdict [expr {$on_grid && $flush}] macro_grid "$name on the placement grid and flush with a core edge"
  # The pins must face the middle of the core.
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin_x [expr {$pin_x + [centre_x [$iterm getBBox]]}]
      incr pins
    }
  }
  set pin_x [expr {$pin_x / $pins}]
  set macro_centre [centre_x $box]
  set core_centre [expr {($core_x0 + $core_x1) / 2}]
  verdict [expr {($pin_x - $macro_centre) * ($core_centre - $macro_centre) > 0}] macro_pins \
    [format "%s pins at x %.2f, macro centre %.2f, core centre %.2f" $name $pin_x $macro_centre $core_centre]
}
set all_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr all_macros
  }
}
verdict [expr {$all_macros == [llength $macro_places]}] macro_count "$all_macros macros, [llength $macro_places] in the config"

# HALOS
# No standard cell may stand within the halo around a macro.
set intruders {}
foreach macro $placed_macros {
  set box [$macro getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      lappend intruders [$inst getName]
    }
  }
}
verdict [expr {[llength $intruders] == 0}] halo "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"

if {$level eq "bodrum_inr"} {
  # CHANNELS
  set boxes {}
  foreach macro $placed_macros {
    lappend boxes [list [um [[$macro getBBox] xMin]] [um [[$macro getBBox] xMax]] [$macro getName]]
  }
  set boxes [lsort -real -index 0 $boxes]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set gap [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]
    verdict [expr {$gap > 0 && $gap <= $channel_limit}] channel \
      [format "%s to %s %.3f um, at most %.0f" [lindex $boxes [expr {$i - 1}] 2] [lindex $boxes $i 2] $gap $channel_limit]
  }
}

# PINS
proc port_base {name} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
  return [list $base $bit]
}
set grouped {}
foreach group $pin_groups {
  lassign $group edge from to patterns
  # The pin placer takes a region's ends on the database grid.
  set from [um [expr {round($from * $dbu)}]]
  set to [um [expr {round($to * $dbu)}]]
  set members {}
  foreach pattern $patterns {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $pattern -> base first last]} {
      for {set bit [expr {min($first, $last)}]} {$bit <= max($first, $last)} {incr bit} {
        lappend members "$base\[$bit\]"
      }
      continue
    }
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [lindex [port_base [$bterm getName]] 0]] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend members [$bterm getName]
      }
    }
  }
  set misplaced {}
  foreach name $members {
    dict set grouped $name 1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      lappend misplaced "$name (none)"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [centre_x $box]
    set y [centre_y $box]
    switch $edge {
      bottom { set ok [expr {[$box yMin] == [$die yMin] && $x >= $from && $x <= $to}] }
      top    { set ok [expr {[$box yMax] == [$die yMax] && $x >= $from && $x <= $to}] }
      left   { set ok [expr {[$box xMin] == [$die xMin] && $y >= $from && $y <= $to}] }
      right  { set ok [expr {[$box xMax] == [$die xMax] && $y >= $from && $y <= $to}] }
    }
    if {!$ok} {
      lappend misplaced [format "%s (%.3f, %.3f)" $name $x $y]
    }
  }
  verdict [expr {[llength $misplaced] == 0 && [llength $members] > 0}] pins \
    [format "%d ports of {%s} on the %s edge from %.2f to %.2f um, %d elsewhere %s" \
      [llength $members] $patterns $edge $from $to [llength $misplaced] [lrange $misplaced 0 3]]
}
set loose {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![dict exists $grouped [$bterm getName]]} {
    lappend loose [$bterm getName]
  }
}
verdict [expr {[llength $loose] == 0}] pin_groups "[llength $loose] ports in no pin group [lrange $loose 0 4]"

# ROUTING LAYERS
set top_layer [dict get $top_layers $level]
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
verdict [expr {$signal_layers eq "M1-$top_layer"}] layer_setting "config $signal_layers, specification M1-$top_layer"
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_number} {
        dict incr above "[$net getName] [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_number} {
        dict incr above "[$bterm getName] [$layer getName]"
      }
    }
  }
}
verdict [expr {[dict size $above] == 0}] layers "shapes above $top_layer: [dict keys $above]"

# M7 RESERVATION
# Every third M7 track over the die is the NIC's. It must be blocked to within
# one grid step of a wire's width, and no shape of the design may come within
# spacing of a wire on it.
if {$level eq "bodrum_inr"} {
  set m7 [$tech findLayer M7]
  set pitch [expr {$nic_track_pitch * $dbu}]
  set first [expr {round($nic_track_offset * $dbu)}]
  set half_width [expr {[$m7 getWidth] / 2}]
  set spacing [$m7 getSpacing]
  set reserved {}
  for {set x $first} {$x <= [$die xMax]} {set x [expr {round($x + $pitch)}]} {
    lappend reserved $x
  }
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    foreach x $reserved {
      if {[$box xMin] <= $x - $half_width + 1 && [$box xMax] >= $x + $half_width - 1} {
        incr blocked
      }
    }
  }
  verdict [expr {$blocked == [llength $reserved]}] m7_blockage "$blocked of [llength $reserved] reserved tracks blocked over the die height"
  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
          lappend shapes [list [$wire xMin] [$wire xMax] [$net getName]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M7"} {
          lappend shapes [list [$box xMin] [$box xMax] [$bterm getName]]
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
      lappend clashes "$name at [um $x0]"
    }
  }
  verdict [expr {[llength $clashes] == 0}] m7_reservation \
    "[llength $shapes] M7 shapes, [llength $clashes] on or beside a reserved track [lrange $clashes 0 3]"
}

# SCAN CHAINS
# A chain is walked back from its scan_out port over SI pins, through any
# buffers, until it reaches a port.
proc driver_through_buffers {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      return ""
    }
    set inst [$output getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      return ""
    }
    set gate [$output getInst]
    set input [$gate findITerm [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
set stitched [expr {![regexp {^[23]_} [file tail $def]]}]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chains {}
set in_chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
  set length 0
  set clocks {}
  set flop [driver_through_buffers [$bterm getNet]]
  while {$flop ne "" && [string match SDF* [[$flop getMaster] getName]] && $length <= $scan_flops} {
    incr length
    dict set clocks [clock_port $flop] 1
    set flop [driver_through_buffers [[$flop findITerm SI] getNet]]
  }
  incr in_chains $length
  lappend chains [list $index $length [dict keys $clocks]]
}
if {!$stitched} {
  puts "INFO scan: $scan_flops scan flops, chains are stitched at placement"
} else {
  set expected 0
  set by_clock {}
  foreach chain $chains {
    lassign $chain index length clocks
    if {$length == 0} continue
    verdict [expr {$length <= $chain_limit && [llength $clocks] == 1}] chain \
      "scan_out\[$index\] $length flops, clocks $clocks"
    dict incr by_clock [lindex $clocks 0]
  }
  set counts [dict get $chain_counts $level]
  set count_ok 1
  dict for {clock count} $counts {
    if {![dict exists $by_clock $clock] || [dict get $by_clock $clock] != $count} {
      set count_ok 0
    }
  }
  verdict [expr {$count_ok && [dict size $by_clock] == [dict size $counts]}] chain_count "chains by clock {$by_clock}, expected {$counts}"
  verdict [expr {$scan_flops > 0 && $in_chains == $scan_flops}] chain_cover "$in_chains of $scan_flops scan flops in chains"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
