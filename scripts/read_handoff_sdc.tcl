set handoff $::env(HANDOFF_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
set partitions $::env(PARTITIONS)
set corners {ss tt ff}
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# CELL LIBRARIES
proc cell_libraries {corner} {
  set tag [dict get {ss SS tt TT ff FF} $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $::platform/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib.gz
    }
    lappend files $::platform/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  lappend files $::platform/fakeram_256x128.lib
  return $files
}

# VIEWS
define_corners {*}$corners
foreach corner $corners {
  foreach file [cell_libraries $corner] {
    read_liberty -corner $corner $file
  }
  if {$level ne $::env(TOP)} continue
  foreach block $partitions {
    read_liberty -corner $corner $handoff/lib/$block.$corner.lib
  }
}
read_verilog $handoff/netlist/$level.v
link_design $level
foreach corner $corners {
  read_spef -corner $corner $handoff/spef/$level.$corner.spef
}

# CONSTRAINTS
# Everything the timer prints while it reads the file is a fault: a command that errors, or a pattern that
# matches nothing, which the timer only warns about.
set sdc $handoff/sdc/$level.$mode.sdc
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set printed [string trim [sta::redirect_string_end]]
if {$failed} {
  puts "READBACK FAIL $level $mode: $message"
  exit 1
}
if {$printed ne ""} {
  puts $printed
  puts "READBACK FAIL $level $mode: the timer printed [llength [split $printed \n]] lines while reading $sdc"
  exit 1
}

# A file that read cleanly must also have constrained the design.
set clocks [llength [all_clocks]]
if {$clocks == 0} {
  puts "READBACK FAIL $level $mode: no clock defined by $sdc"
  exit 1
}
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "readback: %s %s, worst setup slack %.1f ps, hold %.1f ps over %s" $level $mode $setup $hold $corners]
puts "READBACK PASS $level $mode: $clocks clocks, [llength [split [read [open $sdc]] \n]] lines"
