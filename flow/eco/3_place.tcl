source flow/eco/eco.tcl

read_libraries
read_db $eco_dir/2_patch.odb
set ::clock_tree_built 1
read_functional_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# LEGALIZATION
# Every cell but the new ones is locked, so the legalizer moves only those, into free sites near their
# first places.
set added {}
foreach name [read_names $eco_dir/2_patch.added.txt] {
  dict set added $name 1
}
set locked {}
set first_places {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} {
    dict set first_places [$inst getName] [$inst getLocation]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# SPREAD
# New cells start at the mean of their pins, so a revision's logic can pile
# up where its nets meet. Where the level asks for it, a global placement
# with every old cell locked spreads them at the level's density first.
if {[info exists eco_spread] && $eco_spread && [dict size $first_places] > 0} {
  global_placement -skip_initial_place -incremental -density $place_density
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REPORTS
set dbu [$block getDbUnitsPerMicron]
set total 0.0
set farthest 0.0
dict for {name place} $first_places {
  lassign $place x y
  lassign [[$block findInst $name] getLocation] new_x new_y
  set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
  set total [expr {$total + $distance}]
  set farthest [expr {max($farthest, $distance)}]
}
if {[dict size $first_places]} {
  puts [format "place: new cells legalized %.2f um from their first places on average, %.2f um at most" \
    [expr {$total / [dict size $first_places]}] $farthest]
}
set share [count_changes place]
if {$share > $eco_move_limit_pct} {
  error "place: moved and resized cells are [format %.2f $share]% of the level, over $eco_move_limit_pct%"
}

estimate_parasitics -placement
report_stage "place"

write_db $eco_dir/3_place.odb
