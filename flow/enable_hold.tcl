source flow/common.tcl
source flow/config/$level.tcl

set before_db $::env(ENABLE_HOLD_BEFORE)
set after_db $::env(ENABLE_HOLD_AFTER)

# REPAIR'S OWN COUNT
# The make include reads the stage's log and passes the hold buffers that the
# stage's repairs inserted and kept, after any repair that was taken back.
set reported $::env(ENABLE_HOLD_KEPT)
if {![string is digit -strict $reported]} {
  error "enable hold: no count of the repairs' hold buffers"
}

# NEW INSTANCES
read_db $before_db
set existing [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set existing [$inst getName] 1
}
ord::clear

read_libraries
read_db $after_db
set block [ord::get_db_block]
set hold_buffers {}
set hold_names [dict create]
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} continue
  incr added
  if {[string match hold* [$inst getName]]} {
    lappend hold_buffers $inst
    dict set hold_names [$inst getName] 1
  }
}
puts "enable hold: $added instances added, [llength $hold_buffers] named as hold buffers, $reported kept by the hold repairs"
if {[llength $hold_buffers] != $reported} {
  error "enable hold: the database holds [llength $hold_buffers] new hold buffers where the repairs kept $reported"
}

# PATHS FROM SCAN_EN
# No constraints are read, so no case analysis blocks the graph. A hold
# buffer is on a path from scan_en when its input lies in the port's fanout.
set enable [get_ports -quiet scan_en]
if {[llength $enable] == 0} {
  error "enable hold: $level has no scan_en port"
}
set cone [dict create]
foreach pin [get_fanout -from $enable -flat] {
  dict set cone [get_full_name $pin] 1
}
set on_enable 0
set enable_only 0
set examples {}
foreach inst $hold_buffers {
  set input [get_full_name [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]]
  if {![dict exists $cone $input]} continue
  incr on_enable
  set starts [lsort -unique [lmap start [get_fanin -to [get_pins $input] -startpoints_only -flat] {get_full_name $start}]]
  if {$starts eq "scan_en"} {
    incr enable_only
  }
  if {[llength $examples] < 5} {
    lappend examples "[$inst getName] ([join $starts {, }])"
  }
}
puts "enable hold: $on_enable hold buffers on paths from scan_en, $enable_only of them on no other path"
foreach example $examples {
  puts "enable hold:   $example"
}

# ENABLE TREE
# The buffers and inverters from the port down to the first other cell
set nets [list [[$block findBTerm scan_en] getNet]]
set tree_buffers 0
set tree_hold 0
set sinks 0
set widest 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      incr tree_buffers
      if {[dict exists $hold_names [$inst getName]]} {
        incr tree_hold
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } else {
      incr sinks
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "enable hold: scan_en tree of $tree_buffers buffers and inverters, $tree_hold of them hold buffers, to $sinks pins, widest net $widest loads"
if {$tree_buffers == 0} {
  error "enable hold: scan_en has no buffer tree"
}
if {$on_enable > 0} {
  error "enable hold: $on_enable hold buffers lie on paths from scan_en, which no mode times"
}
