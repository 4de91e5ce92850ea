source flow/common.tcl
source flow/config/$level.tcl

set mode $::env(MODE)
# HANDOFF_LAYOUTS gives each level's final files as LEVEL=PATH without the suffix. A partition's views lie
# beside its layout.
set layouts {}
foreach entry $::env(HANDOFF_LAYOUTS) {
  dict set layouts {*}[split $entry =]
}
set out $::env(HANDOFF_OUT)
file mkdir $out

# VIEWS
# Both corners are loaded, as in the flow, so that the reference registers below are chosen against the
# clock tree at SS and at FF together.
define_corners ss ff
foreach corner {ss ff} {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
  foreach block $block_cells {
    read_liberty -corner $corner [file dirname [dict get $layouts $block]]/$block.$corner.lib
  }
}
read_db [dict get $layouts $level].odb
set ::clock_tree_built 1
read_spef [dict get $layouts $level].spef

# CONSTRAINTS
# The project's SDC as the flow and sign-off read it. Its port budgets name a register clock pin of this
# layout as their reference, and the timer writes them out with that pin, so the file needs no procedure
# of ours and each corner takes its own clock arrival at that pin.
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $out/$level.$mode.sdc.raw

# CLEAN-UP
# The timer names the driving cell's library, which is the slow corner's. The library name goes, so that the
# cell is found at whatever corner the file is read. The top's database also holds its supply ports, which
# the project's set_load on every port reaches. The handed-off netlist has no supply ports, so those lines go.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}
set handle [open $out/$level.$mode.sdc.raw]
set lines [split [read $handle] \n]
close $handle
set handle [open $out/$level.$mode.sdc w]
set stripped 0
set dropped 0
foreach line $lines {
  if {[regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $supplies} {
    incr dropped
    continue
  }
  if {[string match "set_driving_cell *" $line] && [regsub { -library \S+} $line {} line]} {
    incr stripped
  }
  puts $handle $line
}
close $handle
file delete $out/$level.$mode.sdc.raw
puts "handoff sdc: $level $mode written, library dropped from $stripped driving cell lines, $dropped supply port lines dropped"
