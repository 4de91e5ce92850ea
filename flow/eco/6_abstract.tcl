source flow/eco/eco.tcl

if {![info exists ::env(CORNER)]} {
  # LEF ABSTRACT
  read_db $eco_dir/5_final.odb
  write_abstract_lef -bloat_occupied_layers $eco_dir/$level.lef

  # TIMING VIEWS
  # One session a corner, as for the base's views: with both corners loaded the fast view takes the
  # slow clock-to-output.
  foreach corner {ss tt ff} {
    file delete $eco_dir/$level.$corner.lib
    exec env CORNER=$corner [info nameofexecutable] -exit flow/eco/6_abstract.tcl >@ stdout 2>@ stderr
    if {![file exists $eco_dir/$level.$corner.lib]} {
      error "abstract: no $corner view written"
    }
  }
  exit
}

set corner $::env(CORNER)
read_libraries $corner
read_db $eco_dir/5_final.odb
set ::clock_tree_built 1
read_spef $eco_dir/5_final.spef

# The views are written without the input driving cells, which would otherwise be counted into every arc
# from the clock port.
set handle [open constraints/$level.func.sdc]
set lines [split [read $handle] \n]
close $handle
set handle [open $eco_dir/$level.abstract.sdc w]
foreach line $lines {
  if {![string match "*set_driving_cell*" $line]} {
    puts $handle $line
  }
}
close $handle
read_sdc $eco_dir/$level.abstract.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $eco_dir/$level.$corner.lib
