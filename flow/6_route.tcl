source flow/common.tcl
source flow/config/$level.tcl
source flow/report_stage.tcl

read_libraries
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# LAYERS
# M1 holds the cells' pins and rails and has no routing tracks, so signal
# routes start on M2. The tree keeps to the layers from M4 up.
set bottom_layer M2
set top_layer [lindex [split $signal_layers -] 1]
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_route_bottom-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# MACRO PIN TRACKS
# The SRAM pins lie on M4 at the track pitch, but the macros stand on the
# row grid, which leaves every pin between two tracks and out of the
# router's reach. The M4 tracks are moved to run through the pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {master layer_name} $macro_pin_tracks {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  lassign [$grid getGridPatternY 0] y_origin y_count y_step
  set offsets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set box [$iterm getBBox]
      lappend offsets [expr {(([$box yMin] + [$box yMax]) / 2) % $y_step}]
    }
  }
  set offsets [lsort -unique -integer $offsets]
  if {[llength $offsets] != 1} {
    error "route: the pins of $master lie at [llength $offsets] offsets from the $layer_name tracks"
  }
  odb::dbTrackGrid_destroy $grid
  make_tracks $layer_name -x_offset [expr {double($x_origin) / $dbu}] -x_pitch [expr {double($x_step) / $dbu}] \
    -y_offset [expr {double([lindex $offsets 0]) / $dbu}] -y_pitch [expr {double($y_step) / $dbu}]
  puts "route: $layer_name tracks moved from [expr {$y_origin % $y_step}] to [lindex $offsets 0] database units for the pins of $master"
}

# Markers in a report of the global or the detailed router
proc count_markers {file} {
  if {![file exists $file]} {
    error "route: no report $file"
  }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}

# GLOBAL ROUTE
# The router can finish with overflow against the adjusted capacity and say
# so only in its congestion report, which it writes only when some edge
# overflows. Any marker there stops the stage before detailed routing.
set congestion $build/6_route.congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -verbose
if {[file exists $congestion] && [set overflow [count_markers $congestion]]} {
  error "route: $overflow gcell edges overflow after global routing"
}

estimate_parasitics -global_routing
report_stage "global route before repair"

# REPAIR ON GLOBAL ROUTES
# The incremental update after the repair leaves a few edges over that a
# full route clears, so the whole design is routed again.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
file delete $congestion
global_route -congestion_report_file $congestion
if {[file exists $congestion] && [set overflow [count_markers $congestion]]} {
  error "route: $overflow gcell edges overflow after the repair"
}
check_placement -verbose

estimate_parasitics -global_routing
report_stage "global route"

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so there is nothing for
# repair_antennas to repair and the step is left out.

# DETAILED ROUTE
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/6_route.drc.rpt -verbose 1

# The router's patches are dropped by extraction, so the database is
# written first.
write_db $build/6_route.odb

set violations [count_markers $build/6_route.drc.rpt]
puts "route: $violations violations after detailed routing"

# EXTRACTED TIMING
# ASAP7 has one set of extraction rules, read for both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_route.spef
}
report_design_area
report_stage route
report_checks -corner ss -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -corner ff -path_delay min -group_path_count 3 -format full_clock_expanded

if {$violations != 0} {
  error "route: $violations router violations left"
}
