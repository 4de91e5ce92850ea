source flow/eco/eco.tcl

# SHIFT TIMING
# The finished layout in shift mode, in a session of its own: the patch's scan links are timed there only.
if {[info exists ::env(ECO_MODE)]} {
  read_libraries
  read_db $eco_dir/5_final.odb
  set ::clock_tree_built 1
  read_sdc constraints/$level.shift.sdc
  source $platform/setRC.tcl
  set_propagated_clock [all_clocks]
  foreach corner {ss ff} {
    read_spef -corner $corner $eco_dir/5_final.spef
  }
  report_stage "finish: shift"
  report_checks -corner ff -path_delay min -group_path_count 3 -format full_clock_expanded
  exit
}

read_libraries
read_db $eco_dir/4_route.odb
set ::clock_tree_built 1
read_functional_constraints
set_propagated_clock [all_clocks]

# FILL
filler_placement $fill_cells
check_placement -verbose

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# OUTPUTS
write_db $eco_dir/5_final.odb
write_def $eco_dir/5_final.def
write_verilog -remove_cells [physical_masters] $eco_dir/5_final.v

# GDS
merge_gds $eco_dir/5_final.def $eco_dir/5_final.gds

# FINAL TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/5_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $eco_dir/5_final.spef
}
report_design_area
report_stage "finish"
report_checks -corner ss -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -corner ff -path_delay min -group_path_count 3 -format full_clock_expanded
exec env ECO_MODE=shift [info nameofexecutable] -exit flow/eco/5_finish.tcl >@ stdout 2>@ stderr

set share [count_changes finish]
if {$share > $eco_move_limit_pct} {
  error "finish: moved and resized cells are [format %.2f $share]% of the level, over $eco_move_limit_pct%"
}
