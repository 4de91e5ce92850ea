source flow/common.tcl
source flow/config/$level.tcl

set source $::env(HANDOFF_SOURCE)/$level
set out $::env(HANDOFF_OUT)
file mkdir $out

if {![info exists ::env(CORNER)]} {
  # LEF ABSTRACT
  read_db $source/7_final.odb
  write_abstract_lef -bloat_occupied_layers $out/$level.lef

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

# The partitions' views come from the revision's own folders, not from build/<partition>.
set corner $::env(CORNER)
foreach file [corner_libraries $corner] {
  read_liberty $file
}
foreach block $block_cells {
  read_liberty $::env(HANDOFF_SOURCE)/$block/$block.$corner.lib
}
read_db $source/7_final.odb
set ::clock_tree_built 1
read_spef $source/7_final.spef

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
