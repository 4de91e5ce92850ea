source flow/common.tcl
source flow/config/$level.tcl

read_libraries
read_db $build/3_pdn.odb
read_constraints
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density

# REPAIR
# The fanout bound gives scan_en and the reset their own buffer trees.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
# SS is the slower corner, so the design's worst slack is the SS slack.
puts "place: worst setup slack at ss [format %.1f [worst_slack -max -corner ss]] ps"
report_wns
report_tns
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/4_place.odb
write_def $build/4_place.def
