source flow/eco/spare_common.tcl

# SHIFT TIMING
# As the other revisions' finishing, in a session of its own.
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
read_physical
read_def $eco_dir/4_route.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_functional_constraints
set_propagated_clock [all_clocks]

# CHECKS
# The fill and every cell stay where the start had them, and the spliced wiring must be clean as a whole.
count_changes finish
set handle [open $eco_dir/finish.changes]
set changes [read $handle]
close $handle
foreach kind {added removed moved resized} {
  if {![regexp -line "^$kind (\\d+)$" $changes -> count] || $count != 0} {
    error "finish: cells $kind against the start"
  }
}
detailed_route -check_only -output_drc $eco_dir/5_final.drc.rpt
set violations [count_violations $eco_dir/5_final.drc.rpt]
puts "finish: $violations violations in the spliced wiring"
if {$violations != 0} {
  error "finish: $violations violations in the spliced wiring"
}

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

# NEW PATHS
# The worst path through each net of the patch, at both corners
foreach name [read_names $eco_dir/spare_patch.new.txt] {
  foreach {corner delay} {ss max ff min} {
    set paths [find_timing_paths -through [get_nets $name] -corner $corner -path_delay $delay]
    if {[llength $paths] == 0} {
      error "finish: no timed path through $name"
    }
    set path [lindex $paths 0]
    puts [format "new path: %-24s %s %s slack %.1f ps from %s to %s" $name $corner $delay \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
# Bit 0 is formed as eco_read_data_0 or, behind a base inverter, as its complement eco_read_data_0_n.
set new_nets [read_names $eco_dir/spare_patch.new.txt]
foreach name {eco_timeout_written eco_timeout_next eco_read_data_0 eco_read_data_0_n eco_read_data_1} {
  if {$name ni $new_nets} continue
  report_checks -through [get_nets $name] -corner ss -path_delay max -format full_clock_expanded
  report_checks -through [get_nets $name] -corner ff -path_delay min -format full_clock_expanded
}
exec env ECO_MODE=shift [info nameofexecutable] -exit flow/eco/spare_finish.tcl >@ stdout 2>@ stderr
