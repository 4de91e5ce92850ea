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
set dbu [$block getDbUnitsPerMicron]

# CLOCK LEAVES AFTER THE SPREAD
# The patch hung each new flop on the leaf net nearest its first place. The spread can carry a flop
# tens of microns away (a min_contributors flop moved 33 um took its leaf's clock slew to 74 ps at TT,
# over the limit of 60 ps), so each new flop joins again the nearest leaf of its own tree, counted from
# the base flops on it, with at most eco_leaf_new_max new flops a leaf. The nets that change are routed
# again with the patch's.
proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {[llength [$net getBTerms]] || $driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}
set reclocked {}
if {[info exists eco_spread] && $eco_spread} {
  set leaves {}
  foreach net [$block getNets] {
    set sum_x 0.0
    set sum_y 0.0
    set flops 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || [dict exists $first_places [$inst getName]]} continue
      if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr flops
    }
    if {$flops} {
      dict lappend leaves [tree_root $net] [list $net [expr {$sum_x / $flops}] [expr {$sum_y / $flops}]]
    }
  }
  set taken {}
  foreach name [lsort [dict keys $first_places]] {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set old_net [$clock_pin getNet]
    lassign [$inst getLocation] x y
    set best ""
    set nearest inf
    foreach leaf [dict get $leaves [tree_root $old_net]] {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      set count [expr {[dict exists $taken [$net getName]] ? [dict get $taken [$net getName]] : 0}]
      if {$count < $eco_leaf_new_max && $distance < $nearest} {
        set nearest $distance
        set best $net
      }
    }
    if {$best eq ""} {
      error "place: no leaf with room for $name"
    }
    dict incr taken [$best getName]
    if {$best ne $old_net} {
      $clock_pin disconnect
      $clock_pin connect $best
      dict set reclocked [$old_net getName] 1
      dict set reclocked [$best getName] 1
      puts [format "place: clock %s from %s to %s, %.1f um" $name [$old_net getName] [$best getName] [expr {$nearest / double($dbu)}]]
    }
  }
}
set handle [open $eco_dir/3_place.touched.txt w]
puts -nonewline $handle [join [dict keys $reclocked] \n]
close $handle

# REPORTS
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
