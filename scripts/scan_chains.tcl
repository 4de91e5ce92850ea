# Usage: LEVEL=inr_slice DEF=build/inr_slice/4_place.def CHAINS=build/checks/inr_slice/chains.txt
#        [NETLIST=build/checks/inr_slice/4_place.v] openroad -no_init -exit scripts/scan_chains.tcl
#
# Writes each scan chain of a layout from scan_in to scan_out, one element a line:
#   chain INDEX CLOCK
#   flop NAME                  a scan flop, which inverts through QN
#   invert NAME                an inverter
#   block INSTANCE MASTER PORT a partition's own chain PORT
#   end
set level $::env(LEVEL)
set def $::env(DEF)
set platform $::env(FLOW_HOME)/platforms/asap7

if {![file exists $def]} {
  puts "FAIL $level: no layout at $def"
  exit 1
}

# VIEWS
set block_cells {}
source flow/config/$level.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach partition $block_cells {
  read_lef build/$partition/$partition.lef
}
read_def $def
set block [ord::get_db_block]

proc plain_name {name} {
  string map {\\ {}} $name
}

proc clock_port {inst {pin CLK}} {
  set net [[$inst findITerm $pin] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      return ""
    }
    set gate [$output getInst]
    set input [$gate findITerm [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# CHAIN WALK
# Each chain is walked back from its scan_out port. Buffers pass the bit,
# inverters and scan flops (QN only) invert it, and a partition's scan_out
# pin continues at the same partition's scan_in pin of that index.
set chains {}
set failures {}
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend ports $index
  }
}
foreach index [lsort -integer $ports] {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set elements {}
  set clocks {}
  set steps 0
  set start ""
  while {$net ne "NULL" && [incr steps] < 100000} {
    set input_port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set input_port [$bterm getName]
      }
    }
    if {$input_port ne ""} {
      set start $input_port
      break
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      break
    }
    set inst [$output getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      if {![regexp {^scan_out\[(\d+)\]$} [[$output getMTerm] getName] -> inner]} {
        lappend failures "chain $index: [$inst getName] drives it from [[$output getMTerm] getName]"
        break
      }
      lappend elements [list block [$inst getName] [[$inst getMaster] getName] $inner]
      dict set clocks [clock_port $inst clk] 1
      set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
    } elseif {[string match SDF* $master]} {
      lappend elements [list flop [plain_name [$inst getName]]]
      dict set clocks [clock_port $inst] 1
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend elements [list invert [plain_name [$inst getName]]]
      set net [[$inst findITerm A] getNet]
    } else {
      lappend failures "chain $index: stops at [$inst getName] ($master)"
      break
    }
  }
  if {$start ne "scan_in\[$index\]"} {
    lappend failures "chain $index: starts at '$start', not scan_in\[$index\]"
  }
  lappend chains [list $index [dict keys $clocks] [lreverse $elements]]
}

# CHAIN FILE
file mkdir [file dirname $::env(CHAINS)]
set out [open $::env(CHAINS) w]
foreach chain $chains {
  lassign $chain index clocks elements
  puts $out "chain $index [join $clocks ,]"
  set counts {flop 0 invert 0 block 0}
  foreach element $elements {
    puts $out [join $element]
    dict incr counts [lindex $element 0]
  }
  puts $out end
  puts "chain $index: [join $clocks ,], [dict get $counts flop] flops, [dict get $counts invert] inverters,\
    [dict get $counts block] partition chains"
}
close $out

# NETLIST
# Taps, end caps and fill have no signal pins and stay out.
if {[info exists ::env(NETLIST)]} {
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
  write_verilog -remove_cells $physical $::env(NETLIST)
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
