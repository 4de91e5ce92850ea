source flow/eco/eco.tcl

# The revision changes no cell of this level. Its base database is timed again on the revised
# partitions' views and written out as the revision's own, whose GDS takes the revised partitions'.
# A violation on the new views stops the stage, because mending it would need an ECO of its own.
read_libraries
read_db $base_dir/7_final.odb
set ::clock_tree_built 1
read_functional_constraints
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $base_dir/7_final.spef
}

# BASE RECORD
write_cell_record $eco_dir/base_cells.txt

# TIMING ON THE REVISED VIEWS
report_stage "retime"
report_checks -corner ss -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -corner ff -path_delay min -group_path_count 3 -format full_clock_expanded
set setup [worst_slack -max -corner ss]
set hold [worst_slack -min -corner ff]
puts [format "retime: setup %.1f ps at ss, hold %.1f ps at ff" $setup $hold]
if {$setup < 0 || $hold < 0} {
  error "retime: the revised partitions' views leave a violation at $level"
}

# OUTPUTS
# The extraction is the base's, since no wire changed.
write_db $eco_dir/5_final.odb
write_def $eco_dir/5_final.def
write_verilog -remove_cells [physical_masters] $eco_dir/5_final.v
file copy -force $base_dir/7_final.spef $eco_dir/5_final.spef
merge_gds $eco_dir/5_final.def $eco_dir/5_final.gds

set share [count_changes finish]
if {$share > 0} {
  error "retime: [format %.2f $share]% of the cells changed, where none may"
}
