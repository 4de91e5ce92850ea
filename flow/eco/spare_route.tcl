source flow/eco/spare_common.tcl

# A session of its own on the patch's DEF, since the router takes no held wires from a database.
read_physical
read_def $eco_dir/2_spare.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set changed {}
foreach name [read_names $eco_dir/spare_patch.nets.txt] {
  dict set changed $name 1
}

# LAYERS
# The patch may use M1 to M4 and the vias between them, and nothing above.
set bottom_layer M2
set top_layer M4
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# HELD WIRING
# Every net outside the patch becomes special, its wires turned into special shapes of the same boxes
# and vias. The router then takes them as fixed and can neither route nor push them.
proc via_origin {shape via} {
  set box [$via getBBox]
  list [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]
}

set shape [odb::dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]]} {
    if {$wire ne "NULL"} {
      set iterator [odb::dbWireShapeItr]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        set layer [expr {[$shape isVia] ? "NULL" : [$shape getTechLayer]}]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          error "route: [$net getName] has wire on [$layer getName], which the patch may not change"
        }
      }
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [via_origin $shape $via] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "route: $held nets held with $held_shapes shapes, [dict size $changed] nets to route"

# ROUTING
set_routing_layers -signal $bottom_layer-$top_layer
global_route -allow_congestion
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -no_timing \
  -output_drc $eco_dir/4_route.drc.rpt
set violations [count_violations $eco_dir/4_route.drc.rpt]
puts "route: $violations violations after routing"
if {$violations != 0} {
  error "route: $violations violations left"
}
write_def $eco_dir/4_route.scratch.def

# SPLICE
# The routed nets' wiring goes back into the patch's DEF, whose other nets keep the wiring they came with.
puts [exec $::env(PYTHON_EXE) flow/eco/spare_splice.py --base $eco_dir/2_spare.def --routed $eco_dir/4_route.scratch.def \
  --nets $eco_dir/spare_patch.nets.txt --out $eco_dir/4_route.def 2>@ stderr]
