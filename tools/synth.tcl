lassign $argv level top threads
set sources [lrange $argv 3 end]
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $build

set_thread_count $threads

# LIBRARIES
# Standard cells at the slow corner in all three flavours; the SRAM comes last because the first file sets the units.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# CELL CHOICE
# DFFHQx4 and DFFLQx4 have no scan twin, so every flop must come out as a QN flop that the scan swap can replace.
# Scan flops are put in by layout, never by synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*}

# The leakage price is gatesyn's Vt balance. It keeps SLVT to the late paths, and the counts below hold the share
# to the specification's limit. An aim of 0.9 keeps a tenth of the period for the buffers of high-fanout nets,
# which synthesis leaves to layout: at the full aim the slice's placed paths came out 50 to 100 ps short.
set_layout_estimate -figures {leak_price 0.04 aim 0.9}

# SOURCES
set boxes [dict get {inr_slice {} inr_slot_ctrl {} bodrum_inr {inr_slice inr_slot_ctrl}} $level]
set options [list -top $top]
foreach box $boxes {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$sources

# REGISTERS
# Registers keep their names, places and polarity so that the register-by-register RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Instantiated clock gates stay as written, also those whose enable synthesis could prove constant.
foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  set_dont_touch $gate
}

# The stages guide the equivalence proof and leave the netlist as it is. Without them the slice's proof ends
# undecided.
file delete -force $build/1_synth.stages
synthesize -effort high -stages $build/1_synth.stages

write_netlist $build/1_synth.v

# REPORTS
report_cell_usage > $build/1_synth.cells.rpt
report_checks -path_count 10 > $build/1_synth.timing.rpt
report_results > $build/1_synth.results.rpt

set standard 0
set slvt 0
set flops 0
set macros 0
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_hierarchical]} continue
  if {[string match fakeram* $master]} {
    incr macros
    continue
  }
  if {$master in $boxes} continue
  incr standard
  set area [expr {$area + [get_property $cell area]}]
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  if {[regexp {^(DFF|SDF)} $master]} { incr flops }
}
set share [expr {$standard ? 100.0 * $slvt / $standard : 0.0}]
set counts [open $build/1_synth.counts w]
puts $counts "level $level"
puts $counts "cells $standard"
puts $counts "flops $flops"
puts $counts "macros $macros"
puts $counts [format "cell_area_um2 %.1f" $area]
puts $counts [format "slvt_pct %.1f" $share]
puts $counts [format "wns_ps %.1f" [worst_slack -max]]
close $counts
puts [format "SYNTH %s: %d cells, %d flops, %d macros, %.1f um2, SLVT %.1f%%" $level $standard $flops $macros $area $share]

if {$share > 35.0} {
  puts "ERROR: SLVT share [format %.1f $share]% is over the 35% limit"
  exit 1
}
