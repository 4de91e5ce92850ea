# STAGE FIGURES
# One line per corner, setup and hold in ps, then the tree of every clock.
proc report_stage {stage} {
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
