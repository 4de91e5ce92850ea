# MODE PATHS
# Hold repair still sees the paths from scan_en, which the flow frees for its
# buffer tree. No mode times them, so the reports leave them out, and the
# repairs that follow see them again.
proc report_mode_paths {script} {
  set_false_path -hold -from [get_ports scan_en]
  uplevel 1 $script
  unset_path_exceptions -hold -from [get_ports scan_en]
}

# STAGE FIGURES
# One line per corner, setup and hold in ps, then the tree of every clock.
proc report_stage {stage} {
  report_mode_paths [list report_stage_figures $stage]
}

proc report_stage_figures {stage} {
  foreach corner {ss ff} {
    puts [format "%s: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach corner {ss ff} {
      report_clock_skew -clock $name -corner $corner -digits 1
      report_clock_skew -clock $name -corner $corner -hold -digits 1
      report_clock_latency -clock $name -corner $corner -digits 1
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
