source flow/common.tcl
source flow/config/$level.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
# HANDOFF_LAYOUTS gives each level's final files as LEVEL=PATH without the suffix. A partition's views lie
# beside its layout.
set layouts {}
foreach entry $::env(HANDOFF_LAYOUTS) {
  dict set layouts {*}[split $entry =]
}
set out $::env(HANDOFF_OUT)/$level/$mode/$corner
file mkdir $out

# VIEWS
foreach file [corner_libraries $corner] {
  read_liberty $file
}
foreach block $block_cells {
  read_liberty [file dirname [dict get $layouts $block]]/$block.$corner.lib
}
read_db [dict get $layouts $level].odb
set ::clock_tree_built 1
read_spef [dict get $layouts $level].spef

# The mode's constraints as they stand, scan_en included, as sign-off reads them
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# SUMMARIES
proc report_into {file script} {
  sta::redirect_file_begin $file
  uplevel 1 $script
  sta::redirect_file_end
}

report_into $out/setup.rpt {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
}
report_into $out/hold.rpt {
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
}
report_into $out/electrical.rpt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  puts "max slew violations [sta::max_slew_violation_count]"
  puts "max capacitance violations [sta::max_capacitance_violation_count]"
  puts "max fanout violations [sta::max_fanout_violation_count]"
}
report_into $out/summary.rpt {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

# Slack comes back in seconds
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "timing: %s %s %s, worst setup slack %.1f ps, hold %.1f ps" $level $mode $corner $setup $hold]
