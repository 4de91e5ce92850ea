source flow/common.tcl
source flow/config/$level.tcl
source flow/report_stage.tcl

read_libraries
read_db $build/4_place.odb
read_constraints
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

# PORT BUFFERS
# Every signal port has to meet a buffer or an inverter first. A port that
# reaches a gate or a register directly gets a buffer of its own.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [get_clocks *] {
  foreach port [get_property $clock sources] {
    lappend clock_ports [get_full_name $port]
  }
}
set buffered_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  set direct 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {$direct} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
    incr buffered_ports
  }
  if {[info exists keep_port_buffers] && $keep_port_buffers} {
    foreach iterm [[$bterm getNet] getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
puts "cts: $buffered_ports ports given a buffer"

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers beside them. Their clock pins leave the clock
# net now and join the register tree once it is built.
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $cts_detached_masters} {
    set pin [$inst findITerm clk]
    lappend detached $pin
    $pin disconnect
  }
}
puts "cts: [llength $detached] macro clock pins taken off the clock net"

# TREE
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew

# CLOCKS WITHOUT A TREE
# A clock of a few registers can be left on its port net. It gets one buffer
# so that its edge at the registers is driven by a cell of the tree.
foreach clock [get_clocks *] {
  foreach port [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    if {!$buffered} {
      insert_buffer -net [$net getName] -buffer_cell $cts_root_buffer \
        -buffer_name clkroot_[get_name $clock] -net_name clkroot_[get_name $clock]
      puts "cts: [get_name $clock] had no tree, one root buffer added"
    }
  }
}

# PARTITION CLOCK PINS
# The tree gives each partition's clock pin a leaf buffer of its own just
# below the pin, and the net between them takes the tree's double-spacing
# rule, three vertical tracks where it crosses into the pin column. Below a
# partition's pin edge that column has one to three tracks free, and the
# top's global route and its margin run overflowed there. The run is about
# 2 um long, too short for coupling to matter, so the rule comes off.
set plain 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $plain_clock_masters} continue
  set net [[$inst findITerm clk] getNet]
  if {[llength [$net getITerms]] != 2 || [$net getNonDefaultRule] eq "NULL"} {
    error "cts: the clock net [$net getName] of [$inst getName] is not a single run with a rule"
  }
  $net setNonDefaultRule NULL
  incr plain
}
puts "cts: $plain partition clock nets without the tree's spacing rule"

# A net of the register tree counts if buffers and inverters alone lead up
# to the port, so that no gate stands between it and the SRAM.
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Each SRAM gets a buffer of its own beside the leaf buffer of the nearest
# ungated register net. The registers next to the macros' pin faces are
# mostly gated, and an SRAM hung straight on a register net 61 um away slowed
# that net's edges past the 60 ps the clock pins are allowed. The buffer is
# fed sram_clock_levels buffers above the leaf, so that the SRAM's edge comes
# ahead of the registers that drive its inputs (see the slice's settings).
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaf_buffers [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] || ![ungated $net]} continue
  dict set leaf_buffers [$net getName] $driver
}
set dbu [$block getDbUnitsPerMicron]
foreach pin $detached {
  lassign [$pin getAvgXY] found px py
  set best ""
  set nearest inf
  dict for {name driver} $leaf_buffers {
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $driver
    }
  }
  if {$best eq ""} {
    error "cts: no ungated register net for [[$pin getInst] getName]"
  }
  lassign [$best getAvgXY] found x y
  set source_net [[[$best getInst] findITerm A] getNet]
  for {set step 0} {$step < $sram_clock_levels} {incr step} {
    set driver [$source_net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      error "cts: no buffer $step levels above [[$best getInst] getName] for [[$pin getInst] getName]"
    }
    set source_net [[[$driver getInst] findITerm A] getNet]
  }
  $pin connect $source_net
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  insert_buffer -buffer_cell $cts_root_buffer -load_pins [get_pins $name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name sram_clock -net_name sram_clock
  puts [format "cts: %s fed beside %s, %.1f um away, from %s" $name [[$best getInst] getName] \
    [expr {$nearest / double($dbu)}] [$source_net getName]]
}

# PORT BUDGETS
# The port budgets count from the registers' mean clock arrival, which the
# constraints measure once the tree stands.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage "cts before repair"

# REPAIR
# Setup is repaired at SS and hold at FF, both sessions' corners loaded. The
# hold margin covers the step from the block alone to flat timing.
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

# LEGALIZATION
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_stage cts
report_checks -corner ss -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -corner ff -path_delay min -group_path_count 3 -format full_clock_expanded

write_db $build/5_cts.odb
