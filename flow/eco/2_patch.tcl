source flow/eco/eco.tcl

read_db $base_dir/7_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The fill goes now and comes back at finishing, so that the new cells find free sites.
remove_fillers
write_cell_record $eco_dir/base_cells.txt

# PLAN
# The database and the new netlist are written out alike and compared outside the layout tool.
dump_netlist $eco_dir/2_patch.database.txt
exec env NETLIST=$eco_dir/1_synth.v TOP=[$block getName] DUMP=$eco_dir/2_patch.netlist.txt \
  [info nameofexecutable] -exit flow/eco/dump_netlist.tcl > $eco_dir/2_patch.netlist.log 2>@ stderr

set planner [list $::env(PYTHON_EXE) flow/eco/patch_plan.py --database $eco_dir/2_patch.database.txt \
  --netlist $eco_dir/2_patch.netlist.txt --prefix eco_$revision --plan $eco_dir/2_patch.plan.txt \
  --work $eco_dir/2_patch.proof \
  --ignore-port scan_out*]
foreach file [corner_libraries ss] {
  lappend planner --liberty $file
}
foreach port {scan_en test_mode} {
  if {[$block findBTerm $port] ne "NULL"} {
    lappend planner --constant $port
  }
}
puts [exec {*}$planner 2>@ stderr]

set plan {}
set handle [open $eco_dir/2_patch.plan.txt]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  dict lappend plan [lindex $fields 0] [lrange $fields 1 end]
}
close $handle
proc plan_items {kind} {
  expr {[dict exists $::plan $kind] ? [dict get $::plan $kind] : {}}
}

set logic_masters {}
foreach item [plan_items logic] {
  dict set logic_masters [lindex $item 0] 1
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "patch: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  return $inst
}

# A pin of a cell that layout keeps (a port buffer) is freed for the move and held again.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
}

set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# NEW CELLS AND NETS
foreach item [plan_items net] {
  odb::dbNet_create $block [lindex $item 0]
}
set added {}
foreach item [plan_items cell] {
  lassign $item name master_name origin
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no master $master_name"
  }
  odb::dbInst_create $block $master $name
  lappend added $name
}

# New registers are scan flops from the start, as scan_swap.tcl makes them.
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set registers {}
foreach item [plan_items register] {
  lassign $item name master_name clock
  if {![regexp {^(DFF[HL]Q\w*)_ASAP7_75t_(R|L|SL)$} $master_name -> base flavour] || ![dict exists $scan_twins $base]} {
    error "patch: new register $name ($master_name) has no scan twin"
  }
  odb::dbInst_create $block [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$flavour] $name
  lappend added $name
  dict set registers $name $clock
}

foreach item [plan_items open] {
  lassign $item inst_name pin net_name
  reconnect [[find_inst $inst_name] findITerm $pin] [find_net $net_name]
}
foreach item [plan_items connect] {
  lassign $item inst_name pin net_name
  set net [find_net $net_name]
  [[find_inst $inst_name] findITerm $pin] connect $net
  touch $net
}

# MOVED PINS
set released {}
foreach item [plan_items move] {
  lassign $item inst_name pin net_name
  set net [find_net $net_name]
  if {$inst_name eq "port"} {
    set bterm [$block findBTerm $pin]
    set old [$bterm getNet]
    if {$old eq $net} continue
    $bterm disconnect
    $bterm connect $net
  } else {
    set iterm [[find_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    if {$old eq $net} continue
    reconnect $iterm $net
  }
  touch $old
  touch $net
  if {$old ne "NULL"} {
    lappend released [$old getName]
  }
}

# SCAN PATH
# The pins that continue a flop's chain: scan inputs and scan_out ports behind its QN, through buffers and
# inverters
proc chain_successors {inst} {
  set found {}
  set net [[$inst findITerm QN] getNet]
  set nets [expr {$net eq "NULL" ? {} : [list $net]}]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $net]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set other [$iterm getInst]
      set master [[$other getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list pin $iterm $net]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$other getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# REMOVED REGISTERS
# A removed flop's chain closes over it before it goes.
set removed {}
foreach item [plan_items remove] {
  set inst [find_inst [lindex $item 0]]
  set scan_in [[$inst findITerm SI] getNet]
  foreach successor [chain_successors $inst] {
    lassign $successor kind term net
    touch $net
    if {$kind eq "port"} {
      $term disconnect
      $term connect $scan_in
    } else {
      reconnect $term $scan_in
    }
  }
  touch $scan_in
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      touch $net
      lappend released [$net getName]
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

# DEAD LOGIC
# Logic whose outputs drive nothing any more goes, back from the nets that the moves left.
proc sweep {names} {
  set block [ord::get_db_block]
  set gone {}
  while {[llength $names]} {
    set name [lindex $names end]
    set names [lreplace $names end end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set loaded 1
      }
    }
    if {$loaded} continue
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    if {![dict exists $::logic_masters [[$driver getMaster] getName]] || [$driver isDoNotTouch]} continue
    set busy 0
    set inputs {}
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        foreach load [$other getITerms] {
          if {[$load isInputSignal]} {
            set busy 1
          }
        }
        if {[llength [$other getBTerms]]} {
          set busy 1
        }
      } else {
        lappend inputs [$other getName]
      }
    }
    if {$busy} continue
    set outputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    lappend gone [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    foreach output $outputs {
      odb::dbNet_destroy $output
    }
    foreach input $inputs {
      dict set ::touched $input 1
    }
    lappend names {*}$inputs
  }
  return $gone
}
set removed [concat $removed [sweep $released]]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# FIRST PLACES
# A new register starts at the median place of its module's base cells, so that it lands in the strip
# that holds the module and a path between strips crosses from register to register. Logic starts at the
# mean of the pins that it connects to, placed ones first, in a few rounds so that cells among new cells
# settle too. Clock, scan and enable pins are left out, and a partition's pins count at their own places.
proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set estimates {}
set new_names {}
foreach name $added {
  dict set new_names $name 1
}

proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}
set module_places {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $new_names $name] || [string first . $name] < 0 || [$inst getPlacementStatus] eq "NONE"} continue
  lassign [$inst getLocation] x y
  dict lappend module_places [lindex [split $name .] 0] [list $x $y]
}
set anchored {}
foreach {name source} $registers {
  set module [lindex [split $name .] 0]
  if {![dict exists $module_places $module]} continue
  set places [dict get $module_places $module]
  set x [median [lmap place $places {lindex $place 0}]]
  set y [median [lmap place $places {lindex $place 1}]]
  dict set estimates $name [list $x $y]
  dict set anchored $name 1
}

set core [$block getCoreArea]
for {set round 0} {$round < 6} {incr round} {
  foreach name $added {
    if {[dict exists $anchored $name]} continue
    set inst [$block findInst $name]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
      set pins [$net getITerms]
      if {[llength $pins] > 64} continue
      foreach other $pins {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq $name} continue
        if {[dict exists $new_names $other_name]} {
          if {![dict exists $estimates $other_name]} continue
          lassign [dict get $estimates $other_name] x y
        } else {
          lassign [pin_point $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + [$box xCenter]}]
        set sum_y [expr {$sum_y + [$box yCenter]}]
        incr count
      }
    }
    if {$count} {
      dict set estimates $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
foreach name $added {
  if {![dict exists $estimates $name]} {
    dict set estimates $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
}

# CLOCKS
# The port behind a clock pin, through buffers, inverters and clock gates, as scan_stitch.tcl finds it
proc root_clock {net} {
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

# The net that a clock source starts: a port's net or a clock gate's output
proc source_net {source} {
  lassign [split $source :] kind name
  if {$kind eq "port"} {
    return [[[ord::get_db_block] findBTerm $name] getNet]
  }
  set gate [find_inst $name]
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "patch: clock gate $name drives nothing"
}

# Leaf nets of a clock source's tree, the nets that reach flop clock pins, by the mean place of those
# flops. The tree stops at other clock gates.
proc clock_leaves {source} {
  set leaves {}
  set nets [list [source_net $source]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sum_x 0.0
    set sum_y 0.0
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        if {[dict exists $::new_names [$inst getName]]} continue
        lassign [pin_point $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr flops
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    if {$flops} {
      lappend leaves [list $net [expr {$sum_x / $flops}] [expr {$sum_y / $flops}]]
    }
  }
  return $leaves
}

# A leaf takes at most eco_leaf_new_max new flops, so that its delay and the base's hold margins behind
# it stay near what they were. When every leaf of the source is full, the nearest takes the flop anyway.
set leaf_added {}
proc nearest_leaf {source x y} {
  set best ""
  set nearest inf
  set best_free ""
  set nearest_free inf
  foreach leaf [clock_leaves $source] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $net
    }
    set added [expr {[dict exists $::leaf_added [$net getName]] ? [dict get $::leaf_added [$net getName]] : 0}]
    if {$added < $::eco_leaf_new_max && $distance < $nearest_free} {
      set nearest_free $distance
      set best_free $net
    }
  }
  if {$best eq ""} {
    error "patch: no leaf net under $source"
  }
  if {$best_free ne ""} {
    set best $best_free
    set nearest $nearest_free
  }
  dict incr ::leaf_added [$best getName]
  return [list $best [expr {$nearest / double($::dbu)}]]
}

set clock_log {}
foreach {name source} $registers {
  lassign [dict get $estimates $name] x y
  lassign [nearest_leaf $source $x $y] net distance
  [[find_inst $name] findITerm CLK] connect $net
  touch $net
  lappend clock_log [format "%s on %s (%s), %.1f um" $name [$net getName] $source $distance]
}
foreach item [plan_items reclock] {
  lassign $item name source
  set inst [find_inst $name]
  lassign [pin_point [$inst findITerm CLK]] x y
  lassign [nearest_leaf $source $x $y] net distance
  touch [[$inst findITerm CLK] getNet]
  reconnect [$inst findITerm CLK] $net
  touch $net
  lappend clock_log [format "%s moved to %s (%s), %.1f um" $name [$net getName] $source $distance]
}

# SCAN CHAINS
# A new flop goes into the chain right after the nearest scan flop of the same clock port, and takes that
# flop's scan enable net. A synchronizer's first stage is passed over, so that it keeps its second stage
# next to it.
proc source_flop {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} { return "" }
    set inst [$output getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} { return $inst }
    if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $new_names [$inst getName]]} continue
  dict lappend flops_by_clock [root_clock [[$inst findITerm CLK] getNet]] $inst
}

set scan_log {}
foreach {name source} $registers {
  set inst [find_inst $name]
  set port [root_clock [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops_by_clock $port]} {
    error "patch: no scan flop on clock $port for $name"
  }
  lassign [dict get $estimates $name] x y
  set candidates {}
  foreach flop [dict get $flops_by_clock $port] {
    lassign [pin_point [$flop findITerm QN]] flop_x flop_y
    lappend candidates [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $flop]
  }
  set chosen ""
  foreach candidate [lsort -real -index 0 $candidates] {
    set flop [lindex $candidate 1]
    set successors [chain_successors $flop]
    if {[llength $successors] != 1} continue
    lassign [lindex $successors 0] kind term net
    if {$kind eq "pin" && [source_flop [[[$term getInst] findITerm D] getNet]] eq $flop} continue
    set chosen $flop
    break
  }
  if {$chosen eq ""} {
    error "patch: no chain to join for $name"
  }
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan"]
    [$inst findITerm QN] connect $output
  }
  [$inst findITerm SI] connect $net
  [$inst findITerm SE] connect [[$chosen findITerm SE] getNet]
  if {$kind eq "port"} {
    $term disconnect
    $term connect $output
    set after [$term getName]
  } else {
    reconnect $term $output
    set after [[$term getInst] getName]
  }
  foreach touched_net [list $net $output [[$chosen findITerm SE] getNet]] {
    touch $touched_net
  }
  # Later flops of the same clock may chain after this one.
  dict lappend flops_by_clock $port $inst
  lappend scan_log "$name after [$chosen getName], before $after"
}

# PLACES
foreach name $added {
  set inst [$block findInst $name]
  lassign [dict get $estimates $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# RECORDS
set touched_nets {}
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} {
    lappend touched_nets $name
  }
}
write_names $eco_dir/2_patch.added.txt $added
write_names $eco_dir/2_patch.touched.txt $touched_nets
set handle [open $eco_dir/2_patch.removed.txt w]
foreach item $removed {
  puts $handle [join $item \t]
}
close $handle

puts "patch: cells added:"
foreach name $added {
  puts "  $name [[[$block findInst $name] getMaster] getName]"
}
puts "patch: cells removed:"
foreach item $removed {
  puts "  [join $item]"
}
foreach line $clock_log {
  puts "patch: clock $line"
}
foreach line $scan_log {
  puts "patch: scan $line"
}
puts "patch: [llength [plan_items changed]] endpoints changed, [llength $added] cells added\
  ([dict size $registers] registers), [llength $removed] removed, [llength $touched_nets] nets touched"

write_db $eco_dir/2_patch.odb
