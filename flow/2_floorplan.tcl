source flow/common.tcl
source flow/config/$level.tcl

read_physical
read_libraries
read_verilog $build/1_synth.v
link_design $level
read_constraints

# OUTLINE
initialize_floorplan -die_area $die_box -core_area $core_box -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# NIC TRACKS
# The NIC's tracks are blocked over the die height. Each blockage is one grid
# step narrower on either side than a wire, because the power grid drops a
# strap that stands exactly at the least spacing from a blockage, and every
# free track has a reserved one beside it.
if {[info exists nic_track_pitch]} {
  set tech [ord::get_db_tech]
  set grid_step [expr {1.0 / [$tech getDbUnitsPerMicron]}]
  set half_width [expr {[[$tech findLayer M7] getWidth] / 2.0 / [$tech getDbUnitsPerMicron] - $grid_step}]
  set die_top [lindex $die_box 3]
  set tracks [expr {int(floor(([lindex $die_box 2] - $nic_track_offset) / $nic_track_pitch)) + 1}]
  for {set index 0} {$index < $tracks} {incr index} {
    set x [expr {$nic_track_offset + $index * $nic_track_pitch}]
    create_obstruction -layer M7 -region [list [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $die_top]
  }
  puts "floorplan: $tracks M7 tracks kept for the NIC"
}

# NETLIST AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[[$block getCoreArea] dx] * [[$block getCoreArea] dy] / double($dbu * $dbu)}]
puts [format "floorplan: die %.3f x %.3f um, core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  [expr {[lindex $die_box 2] - [lindex $die_box 0]}] [expr {[lindex $die_box 3] - [lindex $die_box 1]}] \
  $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# MACROS
# Each entry names exactly one instance by its master and hierarchical path.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != [llength $macro_places]} {
  error "floorplan: [llength $macros] macros in the netlist, [llength $macro_places] places in the config"
}
foreach place $macro_places {
  lassign $place master pattern x y orientation
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $pattern matches [llength $found] instances of $master"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  # FIRM is the database's name for FIXED in DEF
  $inst setPlacementStatus FIRM
}

# PINS
# A group is a list of port patterns. name[a:b] stands for those bits in that
# order, any other pattern for every bit of the buses whose name it matches.
proc expand_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $pattern -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend ports "$base\[$bit\]"
      }
      continue
    }
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      regexp {^(.*?)(?:\[(\d+)\])?$} [$bterm getName] -> base bit
      if {[string match $pattern $base] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend matched [list $base [expr {$bit eq "" ? -1 : $bit}] [$bterm getName]]
      }
    }
    foreach entry [lsort -integer -index 1 [lsort -index 0 $matched]] {
      lappend ports [lindex $entry 2]
    }
  }
  return $ports
}

set pinned {}
foreach group $pin_groups {
  lassign $group edge from to patterns
  set ports [expand_ports $patterns]
  foreach port $ports {
    if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
      error "floorplan: no port $port"
    }
    if {$port in $pinned} {
      error "floorplan: port $port is in two pin groups"
    }
    lappend pinned $port
  }
  set_io_pin_constraint -pin_names $ports -region $edge:$from-$to
  set_io_pin_constraint -pin_names $ports -group -order
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $pinned} {
    error "floorplan: port [$bterm getName] has no pin group"
  }
}
place_pins -hor_layers $hor_pin_layer -ver_layers $ver_pin_layer -min_distance 2 -min_distance_in_tracks

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN
source flow/scan_swap.tcl

write_db $build/2_floorplan.odb
