# SCAN STITCH
# Chains are cut by clock and by place after the first global placement. Each flop takes SI from the QN
# of the flop before it, so every stage inverts the shifted bit.
namespace eval scan {
  variable block [ord::get_db_block]
  variable limit 1200
  variable band 5.4  ;# 20 rows

  # Chains of each level by clock
  variable chains [dict get {
    inr_slice {clk {0 1 2 3 4 5 6 7}}
    inr_slot_ctrl {clk {0 1 2 3}}
    bodrum_inr {clk {36 37 38} pclk {39}}
  } $::env(LEVEL)]

  # The flop that drives a net through buffers and inverters, or "" for a port, a gate or nothing
  proc source_flop {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set output [$net getFirstOutput]
      if {$output eq "NULL"} { return "" }
      set inst [$output getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} { return $inst }
      if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }

  # The clock port behind a clock pin, through buffers, inverters and clock gates
  proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
      }
      set output [$net getFirstOutput]
      if {$output eq "NULL"} { return "" }
      set gate [$output getInst]
      set input [$gate findITerm [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]]
      if {$input eq "NULL"} { return "" }
      set net [$input getNet]
    }
    return ""
  }

  proc is_scan_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
  }

  proc location {inst} {
    set box [$inst getBBox]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {double([$box xCenter]) / $unit}] [expr {double([$box yCenter]) / $unit}]
  }

  proc output_net {inst} {
    variable block
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $iterm connect $net
    }
    return $net
  }

  # The tie or buffer that drove a scan output before stitching goes with its net.
  proc remove_driver {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} return
    }
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# FLOPS BY CLOCK
set scan::flops {}
foreach inst [$scan::block getInsts] {
  if {![scan::is_scan_flop $inst]} continue
  set clock [scan::clock_of $inst]
  if {![dict exists $scan::chains $clock]} {
    error "scan stitch: [$inst getName] is clocked by '$clock', which has no chains"
  }
  dict lappend scan::flops $clock $inst
}

# SYNCHRONIZERS
# A first stage samples a flop of another clock. It goes into the chain right before the stage behind it,
# so that no chain ends on it.
set scan::first_of {}
set scan::first_stages {}
dict for {clock insts} $scan::flops {
  foreach inst $insts {
    set origin [scan::source_flop [[$inst findITerm D] getNet]]
    if {$origin eq "" || [scan::clock_of $origin] eq $clock} continue
    dict set scan::first_stages [$inst getName] $clock
  }
}
dict for {clock insts} $scan::flops {
  foreach inst $insts {
    set origin [scan::source_flop [[$inst findITerm D] getNet]]
    if {$origin eq "" || ![dict exists $scan::first_stages [$origin getName]]} continue
    if {[scan::clock_of $origin] ne $clock} continue
    dict set scan::first_of [$inst getName] $origin
  }
}
if {[dict size $scan::first_of] != [dict size $scan::first_stages]} {
  error "scan stitch: [dict size $scan::first_stages] synchronizer first stages but [dict size $scan::first_of] second stages"
}

# ORDER BY PLACE
# Each clock's flops are cut into vertical strips of equal count, one a chain, and each strip is walked
# in bands of 20 rows, turning at each band.
dict for {clock insts} $scan::flops {
  set units {}
  foreach inst $insts {
    set name [$inst getName]
    if {[dict exists $scan::first_stages $name]} continue
    set members [list $inst]
    if {[dict exists $scan::first_of $name]} {
      set members [list [dict get $scan::first_of $name] $inst]
    }
    lappend units [list {*}[scan::location $inst] $members]
  }
  set units [lsort -real -index 0 $units]

  set ports [dict get $scan::chains $clock]
  set total [llength $insts]
  set strips [lrepeat [llength $ports] {}]
  set chain 0
  set taken 0
  foreach unit $units {
    lset strips $chain [concat [lindex $strips $chain] [list $unit]]
    incr taken [llength [lindex $unit 2]]
    if {$chain < [llength $ports] - 1 && $taken >= $total * ($chain + 1) / [llength $ports]} {
      incr chain
    }
  }

  foreach port $ports strip $strips {
    set rows {}
    foreach unit $strip {
      lassign $unit x y members
      set row [expr {int(floor($y / $scan::band))}]
      lappend rows [list $row [expr {$row % 2 ? -$x : $x}] $members]
    }
    set rows [lsort -integer -index 0 [lsort -real -index 1 $rows]]

    # STITCH
    set scan_in [$scan::block findBTerm "scan_in\[$port\]"]
    set scan_out [$scan::block findBTerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan stitch: no scan_in or scan_out port for chain $port"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $scan::block "scan_in_$port"]
      $scan_in connect $previous
    }
    foreach row $rows {
      foreach inst [lindex $row 2] {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $previous
        set previous [scan::output_net $inst]
      }
    }
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      scan::remove_driver $old
    }
    $scan_out connect $previous
  }
}

# CHECK CHAINS
# Each chain is walked back from its scan_out port: one clock, no more flops than the limit, no synchronizer's
# first stage at its end, and its own scan_in at its start.
set scan::failures {}
set scan::stitched 0
dict for {clock ports} $scan::chains {
  foreach port $ports {
    set net [[$scan::block findBTerm "scan_out\[$port\]"] getNet]
    set length 0
    set last ""
    while {1} {
      set output [$net getFirstOutput]
      if {$output eq "NULL"} break
      set inst [$output getInst]
      if {![scan::is_scan_flop $inst]} break
      if {$last eq ""} {
        set last [$inst getName]
      }
      if {[scan::clock_of $inst] ne $clock} {
        lappend scan::failures "chain $port mixes [scan::clock_of $inst] into $clock at [$inst getName]"
      }
      incr length
      set net [[$inst findITerm SI] getNet]
    }
    set start [lindex [$net getBTerms] 0]
    if {$start eq "" || [$start getName] ne "scan_in\[$port\]"} {
      lappend scan::failures "chain $port does not start at scan_in\[$port\]"
    }
    if {$length > $scan::limit} {
      lappend scan::failures "chain $port holds $length flops, over $scan::limit"
    }
    if {[dict exists $scan::first_stages $last]} {
      lappend scan::failures "chain $port ends on synchronizer stage $last"
    }
    incr scan::stitched $length
    puts "scan chain $port: $clock, $length flops"
  }
}
set scan::total 0
dict for {clock insts} $scan::flops {
  incr scan::total [llength $insts]
}
if {$scan::stitched != $scan::total} {
  lappend scan::failures "$scan::stitched of $scan::total scan flops are on a chain"
}
if {[llength $scan::failures]} {
  error "scan stitch: [join $scan::failures {; }]"
}
puts "scan stitch: $scan::total flops on $scan::stitched chain places, [dict size $scan::first_stages] synchronizers stitched with their second stage"
