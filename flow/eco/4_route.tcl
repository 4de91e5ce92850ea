source flow/eco/eco.tcl

read_libraries
read_db $eco_dir/3_place.odb
set ::clock_tree_built 1
read_functional_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# LAYERS
# As in the base's routing. The SRAM pin tracks that it moved are kept in the database.
set bottom_layer M2
set top_layer [lindex [split $signal_layers -] 1]
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_route_bottom-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# PATCH ROUTES
# The nets whose pins the patch changed lose their old wires, and the incremental global route gives
# them new routes, which the repair below reads.
set touched [read_names $eco_dir/2_patch.touched.txt]
foreach name [read_names $eco_dir/3_place.touched.txt] {
  if {$name ni $touched} {
    lappend touched $name
  }
}
global_route -start_incremental
puts "route: [destroy_wires $touched] wires of patched nets removed"
global_route -end_incremental
estimate_parasitics -global_routing
report_stage "route: patch at global route"

# REPAIR
# Only the patch may change: every other cell and net is held, so the repair sizes and buffers the new
# cells and the nets that the patch touched, and nothing else.
set added {}
foreach name [read_names $eco_dir/2_patch.added.txt] {
  dict set added $name 1
}
set touched_set {}
foreach name $touched {
  dict set touched_set $name 1
}
# A new flop joins the scan_en net of its chain neighbour. On the min_contributors top of release 2.3 its
# three flops took a BUFx2 of that tree from 33 to 36 loads and 331 ps of slew at SS in sign-off, over
# the 320 ps limit, while the repair held the buffer and its own estimate stayed under the limit. The
# buffers that drive a touched net stay free to be moved, and those whose net gained loads of the patch
# are sized up from x2 to x4 after the repair.
set free_drivers {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    dict set free_drivers [[$driver getInst] getName] 1
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]] || [dict exists $free_drivers [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held_cells $inst
}
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $touched_set [$net getName]] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}

# Net pins and masters before the repair, to find what it changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lsort $pins
}
set before {}
foreach name [dict keys $touched_set] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set before $name [net_pins $net]
  }
}
set masters {}
set existing {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set existing [$inst getName] 1
}

# The base's cells are locked through the repair, since it legalizes its own changes and would push
# them aside. The patch's cells stay free, so that they can be sized.
set locked {}
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]] \
    && ![dict exists $free_drivers [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_design
set upsized 0
dict for {name unused} $free_drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx2_} $master]} continue
  set new_loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[dict exists $added [[$iterm getInst] getName]]} {
      incr new_loads
    }
  }
  if {$new_loads > 0} {
    replace_cell $name [string map {BUFx2_ BUFx4_} $master]
    incr upsized
  }
}
puts "route: $upsized buffers of touched nets sized up for the patch's loads"
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
# Where the level keeps setup slack from hold repair, a path with less than
# that slack can be left short of the hold margin (RSZ-0064), and routing the
# patch took 15.4 ps of hold from the global route's estimate on the
# min_contributors top (a scan path into the event queue, -0.4 ps at SS). A
# second pass without the guard repairs to 10 ps more than the margin.
if {[info exists hold_setup_margin]} {
  unset_dont_use [get_lib_cells $hold_buffer_cells]
  repair_timing -hold -hold_margin [expr {$hold_margin + 10}]
  set_dont_use $dont_use_cells
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets that the repair changed: those of new and resized cells, and touched nets with other pins
set repaired {}
set repair_cells 0
set resized_cells 0
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name]} {
    incr repair_cells
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized_cells
  } elseif {[dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved_cells
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set repaired [$net getName] 1
    }
  }
}
dict for {name pins} $before {
  set net [$block findNet $name]
  if {$net ne "NULL" && [net_pins $net] ne $pins} {
    dict set repaired $name 1
  }
}
puts "route: repair added $repair_cells cells, resized $resized_cells and moved $moved_cells,\
  [destroy_wires [dict keys $repaired]] wires of repaired nets removed"
global_route -end_incremental

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
check_placement -verbose
estimate_parasitics -global_routing
report_stage "route: global route"

set share [count_changes route]
if {$share > $eco_move_limit_pct} {
  error "route: moved and resized cells are [format %.2f $share]% of the level, over $eco_move_limit_pct%"
}

# Markers in a report of the detailed router
proc count_markers {file} {
  if {![file exists $file]} {
    error "route: no report $file"
  }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}

# DETAILED ROUTE
# The router can stop on a pin without an access point on nets that the patch did not touch. Their wires
# go too and the router runs once more. ECO_ACCESS_ERROR is the router's message for it.
set drc_report $eco_dir/4_route.drc.rpt
set route [list detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $drc_report -verbose 1]
if {[catch {{*}$route} message]} {
  if {![info exists ::env(ECO_ACCESS_ERROR)] || ![string match *$::env(ECO_ACCESS_ERROR)* $message]} {
    error $message
  }
  set stuck {}
  foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
    if {[$block findNet $word] ne "NULL"} {
      lappend stuck $word
    }
  }
  puts "route: no pin access on [llength $stuck] nets, [destroy_wires $stuck] wires removed: $stuck"
  {*}$route
}

# The router's patches are dropped by extraction, so the database is written first.
write_db $eco_dir/4_route.odb

set violations [count_markers $drc_report]
puts "route: $violations violations after detailed routing"

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/4_route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $eco_dir/4_route.spef
}
report_design_area
report_stage "route: routed"
report_checks -corner ss -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -corner ff -path_delay min -group_path_count 3 -format full_clock_expanded

if {$violations != 0} {
  error "route: $violations router violations left"
}
