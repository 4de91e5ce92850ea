source flow/common.tcl
source flow/config/$level.tcl
source flow/report_stage.tcl

read_libraries
read_db $build/6_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# FILL
# Plain fillers only: decaps placed after routing can break spacing to the
# wires above them.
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
write_db $build/7_final.odb
write_def $build/7_final.def

# Cells without signal pins (taps, fill) carry no logic and stay out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/7_final.v

# GDS
# The kit draws no fakeram, so it stays an empty cell, a black box to the
# checks. Partitions come in with their own merged GDS.
set merge [list $::env(PYTHON_EXE) scripts/merge_gds.py --def $build/7_final.def --top $level \
  --tech $platform/KLayout/asap7.lyt --out $build/7_final.gds --black-box $gds_black_boxes \
  --lef $tech_lef]
foreach lef $cell_lefs {
  lappend merge --lef $lef
}
foreach block $block_cells {
  lappend merge --lef build/$block/$block.lef --block build/$block/7_final.gds
}
foreach vt {R L SL} {
  lappend merge --cells $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
puts [exec {*}$merge 2>@ stderr]

# FINAL TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/7_final.spef
}
report_design_area
report_stage final
