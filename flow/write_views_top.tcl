source flow/common.tcl
source flow/config/$level.tcl

# HANDOFF_LAYOUTS gives each level's final files as LEVEL=PATH without the suffix. A partition's views lie
# beside its layout.
set layouts {}
foreach entry $::env(HANDOFF_LAYOUTS) {
  dict set layouts {*}[split $entry =]
}
set layout [dict get $layouts $level]
set out $::env(HANDOFF_OUT)
file mkdir $out

if {![info exists ::env(CORNER)]} {
  # LEF ABSTRACT
  read_db $layout.odb
  write_abstract_lef -bloat_occupied_layers $out/$level.lef

  # NIC TRACKS IN THE ABSTRACT
  # The bloated M7 obstruction would also close the NIC's reserved tracks, which carry no wire of the
  # block. It is replaced by stripes that leave each reserved track open with a wire's spacing on either
  # side, so that a chip router reading only the LEF can still route the transmit bus across.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_width [expr {double([$die dx]) / $dbu}]
  set die_height [expr {double([$die dy]) / $dbu}]
  set keep_clear 0.048
  set stripes {}
  set left 0.0
  for {set track $nic_track_offset} {$track < $die_width} {set track [expr {$track + $nic_track_pitch}]} {
    set right [expr {$track - $keep_clear}]
    if {$right > $left} {
      lappend stripes [format "      RECT %.3f 0.000 %.3f %.3f ;" $left $right $die_height]
    }
    set left [expr {$track + $keep_clear}]
  }
  if {$left < $die_width} {
    lappend stripes [format "      RECT %.3f 0.000 %.3f %.3f ;" $left $die_width $die_height]
  }
  set handle [open $out/$level.lef]
  set lines [split [read $handle] \n]
  close $handle
  set rewritten {}
  set in_obstruction 0
  set in_m7 0
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set in_m7 [expr {$layer eq "M7"}]
      lappend rewritten $line
      if {$in_m7} {
        lappend rewritten {*}$stripes
        incr replaced
      }
      continue
    }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set in_m7 0
    }
    if {$in_m7 && [regexp {^\s*RECT\s} $line]} {
      continue
    }
    lappend rewritten $line
  }
  if {$replaced != 1} {
    error "handoff: expected one M7 obstruction in $out/$level.lef, found $replaced"
  }
  set handle [open $out/$level.lef w]
  puts -nonewline $handle [join $rewritten \n]
  close $handle
  puts "handoff: M7 obstruction of $level written as [llength $stripes] stripes around the NIC tracks"

  # TIMING VIEWS
  # One session a corner, as for the partitions' views: with every corner loaded the fast view takes the
  # slow clock-to-output.
  foreach corner {ss tt ff} {
    file delete $out/$level.$corner.lib
    exec env CORNER=$corner [info nameofexecutable] -exit flow/write_views_top.tcl >@ stdout 2>@ stderr
    if {![file exists $out/$level.$corner.lib]} {
      error "handoff: no $corner view of $level written"
    }
  }
  exit
}

# The partitions' views come from the revision's own layouts, not from build/<partition>.
set corner $::env(CORNER)
foreach file [corner_libraries $corner] {
  read_liberty $file
}
foreach block $block_cells {
  read_liberty [file dirname [dict get $layouts $block]]/$block.$corner.lib
}
read_db $layout.odb
set ::clock_tree_built 1
read_spef $layout.spef

# The view is written without the input driving cells, which would otherwise be counted into every arc
# from the clock port.
set handle [open constraints/$level.func.sdc]
set lines [split [read $handle] \n]
close $handle
set handle [open $out/$level.abstract.sdc w]
foreach line $lines {
  if {![string match "*set_driving_cell*" $line]} {
    puts $handle $line
  }
}
close $handle
read_sdc $out/$level.abstract.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $out/$level.$corner.lib
