source flow/common.tcl
source flow/config/$level.tcl

# The placed database by default; ABSTRACT_SOURCE=7_final takes the routed
# one, with its clock tree and extracted wires.
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "4_place"}]
set routed [expr {$source ne "4_place"}]

if {![info exists ::env(CORNER)]} {
  # LEF ABSTRACT
  read_db $build/$source.odb
  write_abstract_lef -bloat_occupied_layers $build/$level.lef

  # TIMING VIEWS
  # Each corner gets a session of its own. With both corners loaded the fast
  # view takes the slow clock-to-output, which hides hold misses at the top.
  foreach corner {ss tt ff} {
    exec env CORNER=$corner [info nameofexecutable] -exit flow/4_abstract.tcl >@ stdout 2>@ stderr
    if {![file exists $build/$level.$corner.lib]} {
      error "abstract: no $corner view written"
    }
  }
  exit
}

set corner $::env(CORNER)
read_libraries $corner
read_db $build/$source.odb
# The port budgets measure the clock tree, so the routed wires come first.
if {$routed} {
  set ::clock_tree_built 1
  read_spef $build/$source.spef
}

# The views are written without the input driving cells, which would
# otherwise be counted into every arc from the clock port.
set handle [open constraints/$level.func.sdc]
set lines [split [read $handle] \n]
close $handle
set handle [open $build/$level.abstract.sdc w]
foreach line $lines {
  if {![string match "*set_driving_cell*" $line]} {
    puts $handle $line
  }
}
close $handle
read_sdc $build/$level.abstract.sdc
source $platform/setRC.tcl

if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner -cell_name $level $build/$level.$corner.lib
