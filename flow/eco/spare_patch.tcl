source flow/eco/spare_common.tcl

read_libraries
read_db $base_dir/5_final.odb
set block [ord::get_db_block]
write_cell_record $eco_dir/base_cells.txt

# QUERIES
# Registers by their RTL name, whatever suffix synthesis gave them
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cut [string first \$ $name]
  if {$cut > 0 && [[$inst getMaster] isSequential]} {
    dict set registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "spare patch: no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "spare patch: [$inst getName]/$pin is open"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "spare patch: no cell $name"
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc master_is {inst pattern} {
  string match $pattern [[$inst getMaster] getName]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# WIRES ABOVE THE PATCH
# The patch routes on M1 to M4 alone and every net that it taps is routed again, so a tapped net must have
# no wire above M4: the router drops such wire even where the net only gains a branch. Of a source and its
# buffered copies, the one that stays low and is nearest the gate that reads it serves.
set top_level [[[[ord::get_db] getTech] findLayer M4] getRoutingLevel]
proc runs_high {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $::top_level} {
      return 1
    }
  }
  return 0
}

proc nearest_low {nets target} {
  set best NULL
  set best_span inf
  foreach net $nets {
    if {[runs_high $net]} continue
    foreach iterm [$net getITerms] {
      set span [distance [center [$iterm getInst]] $target]
      if {$span < $best_span} {
        set best $net
        set best_span $span
      }
    }
  }
  return $best
}

# SPARES
set used {}
proc spare {name} {
  set inst [find_inst $name]
  if {[dict exists $::used $name]} {
    error "spare patch: $name taken twice"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match spare_* [$net getName]]} {
      error "spare patch: $name already drives [$net getName]"
    }
  }
  dict set ::used $name [[$inst getMaster] getName]
  return $inst
}

# The free spare inverter nearest the logic cluster
proc spare_inverter {} {
  set best ""
  set best_span inf
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_*_invx1_* $name] || [dict exists $::used $name]} continue
    set span [distance [center $inst] $::logic_place]
    if {$span < $best_span} {
      set best $name
      set best_span $span
    }
  }
  if {$best eq ""} {
    error "spare patch: no spare inverter left"
  }
  return [spare $best]
}

# CONNECTIONS
# Every net whose pins change is listed for the routing stage, old and new alike.
set changed {}
proc note {net} {
  if {$net ne "NULL"} {
    dict set ::changed [$net getName] 1
  }
}

set created {}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "spare patch: net $name exists"
  }
  note $net
  lappend ::created $name
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare patch: [$inst getName] has no pin $pin"
  }
  # The tie nets are dont_touch, and so may be the spares: both are freed for the move and held again.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    note $old
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  note $net
  $inst setDoNotTouch $held
}

# Inputs by pin name. The pins left out stay on the cluster's tie net.
proc gate {inst output inputs} {
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      connect $inst [[$iterm getMTerm] getName] $output
    }
  }
  puts [format "spare: %-20s %-22s %s" [$inst getName] [[$inst getMaster] getName] [$output getName]]
}

# SOURCES
set rec_valid [register u_event_queue.rec_valid_q]
# record_t packs slot, complete_peers, framing_error, timeout, cells, k, n and tag, so timeout is bit 28
set rec_timeout [register {u_event_queue.rec_q[28]}]
set decoded [register u_apb_regs.decoded]
set ack [register u_apb_regs.access_ack]
set write [register u_apb_regs.write_q]
set select_id [register {u_apb_regs.select[0]}]
set select_status [register {u_apb_regs.select[3]}]
set wdata_1 [register {u_apb_regs.wdata_q[1]}]
set rdata_0 [register {u_apb_regs.access_rdata[0]}]
set rdata_1 [register {u_apb_regs.access_rdata[1]}]
set reset_stage [register {u_reset_pipe.stage_rst_n[2]}]

foreach inst [list $rec_valid $rec_timeout $decoded $ack $write $select_id $select_status $wdata_1 $rdata_0 $rdata_1] {
  if {![master_is $inst SDFH*]} {
    error "spare patch: [$inst getName] is [[$inst getMaster] getName], not a scan flop with QN"
  }
}

# CLUSTERS
# Each cluster by the place of its clk flop. The logic and the flop go to the cluster nearest the APB
# registers that the patch reads. The write of a timed-out record is formed in the cluster nearest the
# event queue's two registers, whose QN pins then drive the shortest branches.
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_flop_clk$} [$inst getName] -> cluster]} {
    dict set clusters $cluster [center $inst]
  }
}
proc mean_place {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}
set apb_place [mean_place [list $decoded $ack $write $select_id $select_status $wdata_1 $rdata_0 $rdata_1]]
set queue_place [mean_place [list $rec_valid $rec_timeout]]

# The flop's QN net gains the patch's loads and is routed again, so a cluster whose flop output already
# runs above M4 (a scan connection routed high) cannot take the logic.
set logic_cluster ""
set best inf
dict for {cluster place} $clusters {
  if {[runs_high [pin_net [find_inst ${cluster}_flop_clk] QN]]} {
    puts "spare patch: $cluster left out, its flop's QN net runs above M4"
    continue
  }
  if {[distance $place $apb_place] < $best} {
    set best [distance $place $apb_place]
    set logic_cluster $cluster
  }
}
set logic_place [dict get $clusters $logic_cluster]

set written_cluster ""
set best inf
dict for {cluster place} $clusters {
  if {$cluster eq $logic_cluster} continue
  set cost [distance $place $queue_place]
  if {$cost < $best} {
    set best $cost
    set written_cluster $cluster
  }
}
set written_place [dict get $clusters $written_cluster]

# The kit's x1 cells are too weak to drive the strips' lengths at the slow corner: a NOR2 driving all
# 440 um missed setup by 154 ps, and inverters in steps of 110 um by 260 ps, each with a transition over
# the limit. So the buffer of the written cluster drives the net onward, and that of every cluster inside
# the box between the two ends repeats it, nearest first.
lassign $written_place wx wy
lassign $logic_place lx ly
set steps {}
dict for {cluster place} $clusters {
  if {$cluster in [list $logic_cluster $written_cluster]} continue
  lassign $place x y
  if {$x >= min($wx, $lx) && $x <= max($wx, $lx) && $y >= min($wy, $ly) && $y <= max($wy, $ly)} {
    lappend steps [list $cluster [distance $place $written_place]]
  }
}
set written_repeaters [list ${written_cluster}_bufx4f_1]
foreach step [lsort -integer -index 1 $steps] {
  lappend written_repeaters [lindex $step 0]_bufx4f_1
}
puts "spare patch: logic in $logic_cluster, timeout_written from $written_cluster through [join $written_repeaters { }]"

set flop [spare ${logic_cluster}_flop_clk]
set seen_n [pin_net $flop QN]

# REPEATERS
# A source whose driver lies far from the cluster is repeated through the free BUFx4f of every cluster that
# brings it nearer on the way, nearest the driver first, as timeout_written is. The core reset's nearest low
# copy is driven from the south strip, and an x1 input 300 um away read 331 ps of slew at SS.
set repeat_reach 150000
set repeat_detour 40000
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  error "spare patch: [$net getName] has no driver"
}

proc repeated {net target name} {
  set from [driver_place $net]
  set span [distance $from $target]
  if {$span <= $::repeat_reach} {
    return $net
  }
  set steps {}
  dict for {cluster place} $::clusters {
    set buffer ${cluster}_bufx4f_1
    if {$cluster eq $::logic_cluster || [dict exists $::used $buffer] || $buffer in $::written_repeaters} continue
    if {[distance $place $target] >= $span} continue
    if {[distance $from $place] + [distance $place $target] > $span + $::repeat_detour} continue
    lappend steps [list $buffer [distance $from $place]]
  }
  if {[llength $steps] == 0} {
    error "spare patch: no free buffer between [$net getName] and the cluster"
  }
  set count 0
  foreach step [lsort -integer -index 1 $steps] {
    set next [new_net ${name}_[incr count]]
    gate [spare [lindex $step 0]] $next [list A $net]
    set net $next
  }
  return $net
}

# CORE RESET
# core_rst_n is stage_rst_n[2] OR test_mode, buffered across the die. Any net of its buffer tree carries it,
# so the one with a sink nearest the register's gate is taken. Repair may have put buffers anywhere on the
# way, so each step looks through them.
proc buffered {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([master_is $inst BUFx*] || [master_is $inst HB*])} {
        set next [output_net $inst]
        if {$next ne "NULL" && $next ni $nets} {
          lappend nets $next
          lappend queue $next
        }
      }
    }
  }
  return $nets
}

proc load_outputs {nets pattern} {
  set outputs {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [master_is $inst $pattern] && [output_net $inst] ne "NULL"} {
        lappend outputs [output_net $inst]
      }
    }
  }
  return [lsort -unique $outputs]
}

# Where a source and its copies all run high, an inverter that the base hangs on them gives the other
# level, and a spare inverter turns that back.
proc source {net target} {
  set low [nearest_low [buffered $net] $target]
  if {$low ne "NULL"} {
    return $low
  }
  foreach inverse [load_outputs [buffered $net] INVx*] {
    set low [nearest_low [buffered $inverse] $target]
    if {$low ne "NULL"} {
      set copy [new_net eco_level_[incr ::level_copies]]
      gate [spare_inverter] $copy [list A $low]
      return $copy
    }
  }
  error "spare patch: [$net getName] and its buffered and inverted copies all run above M4"
}
set level_copies 0

set stage {}
foreach net [load_outputs [buffered [pin_net $reset_stage QN]] INVx*] {
  lappend stage {*}[buffered $net]
}
set roots [load_outputs $stage OR2x*]
if {[llength $roots] != 1} {
  error "spare patch: [llength $roots] ORs of stage_rst_n\[2\] and test_mode, expected one"
}
set root [lindex $roots 0]
set reset [repeated [source $root $logic_place] $logic_place eco_core_reset]

# TRUE LEVELS
# Scan flops have QN only. The true level is an inverter that the base already hangs on QN, else a spare one.
proc level {inst} {
  set qn [pin_net $inst QN]
  foreach net [load_outputs [buffered $qn] INVx*] {
    set low [nearest_low [buffered $net] $::logic_place]
    if {$low ne "NULL"} {
      return $low
    }
  }
  # Names from escaped identifiers keep their backslashes in the database, which no net name should carry.
  set net [new_net eco_[string map [list \\ {} . _ \[ _ \] {}] [lindex [split [$inst getName] \$] 0]]]
  gate [spare_inverter] $net [list A [source $qn $::logic_place]]
  return $net
}
set ack_true [level $ack]
set write_true [level $write]
set status_true [level $select_status]
set wdata_1_true [level $wdata_1]
set decoded_n [source [pin_net $decoded QN] $logic_place]
set select_id_n [source [pin_net $select_id QN] $logic_place]
set select_status_n [source [pin_net $select_status QN] $logic_place]

# TIMEOUT WRITTEN
set written [new_net eco_timeout_written_0]
gate [spare ${written_cluster}_nor2x1_1] $written [list A [source [pin_net $rec_valid QN] $written_place] \
  B [source [pin_net $rec_timeout QN] $written_place]]
set count 0
set inversions 0
foreach name $written_repeaters {
  incr count
  set repeater [spare $name]
  set next [new_net [expr {$count == [llength $written_repeaters] ? "eco_timeout_written" : "eco_timeout_written_$count"}]]
  set inputs {}
  foreach iterm [$repeater getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName] $written
    }
  }
  gate $repeater $next $inputs
  if {[master_is $repeater INVx*]} {
    incr inversions
  }
  set written $next
}
if {$inversions % 2} {
  error "spare patch: an odd count of inverting repeaters turns timeout_written over"
}

# TIMEOUT SEEN
# execute = decoded & ~access_ack. A NAND2 with both inputs joined gives its complement, which leaves the
# cluster's inverters for the true levels.
set execute [new_net eco_execute]
gate [spare ${logic_cluster}_nor2x1_1] $execute [list A $decoded_n B $ack_true]
set execute_n [new_net eco_execute_n]
gate [spare ${logic_cluster}_nand2x1_1] $execute_n [list A $execute B $execute]

set clear [new_net eco_timeout_clear]
gate [spare ${logic_cluster}_and4x1_1] $clear [list A $execute B $write_true C $status_true D $wdata_1_true]

# hold = seen & ~clear, an OAI22 with its pairs joined
set hold [new_net eco_timeout_hold]
gate [spare ${logic_cluster}_oai22x1_1] $hold [list A1 $seen_n A2 $clear B1 $seen_n B2 $clear]

set seen_next [new_net eco_timeout_next]
gate [spare ${logic_cluster}_ao22x1_1] $seen_next [list A1 $reset A2 $written B1 $reset B2 $hold]
connect $flop D $seen_next
puts [format "spare: %-20s %-22s %s" [$flop getName] [[$flop getMaster] getName] [$seen_n getName]]

set seen [new_net eco_timeout_seen]
gate [spare_inverter] $seen [list A $seen_n]

# READ DATA
# access_rdata loads under execute inside its D logic, so the new bits are formed behind it:
#   bit 0 = D & (~execute | ~select[0])
#   bit 1 = (D | execute & (select[0] | select[3])) & (~execute | ~select[3] | seen)
# A D net that runs above M4 cannot change at all. Where an inverter drives it, the inverter stays, and the
# patch forms the complement of the new bit at the inverter's input, which holds the old bit's complement.
proc high_driver {register} {
  set net [pin_net $register D]
  if {![runs_high $net]} {
    return ""
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![master_is $driver INVx*]} {
    error "spare patch: [$net getName] runs above M4 and no inverter drives it"
  }
  if {[runs_high [pin_net $driver A]]} {
    error "spare patch: [$net getName] and the input of its inverter both run above M4"
  }
  return $driver
}
set driver_0 [high_driver $rdata_0]
set driver_1 [high_driver $rdata_1]
if {$driver_1 ne ""} {
  error "spare patch: the D net of access_rdata\[1\] runs above M4, and bit 1 has no complement form here"
}

# ~bit 0 = ~D | execute & select[0]
if {$driver_0 eq ""} {
  set old_rdata_0 [pin_net $rdata_0 D]
  set read_0 [new_net eco_read_data_0]
  gate [spare ${logic_cluster}_oa332x1_1] $read_0 [list A1 $execute_n A2 $select_id_n B1 $old_rdata_0 C1 $old_rdata_0]
  connect $rdata_0 D $read_0
} else {
  set old_rdata_0_n [pin_net $driver_0 A]
  set select_id_true [level $select_id]
  set read_0_n [new_net eco_read_data_0_n]
  gate [spare ${logic_cluster}_ao32x1_1] $read_0_n [list A1 $execute A2 $execute A3 $select_id_true B1 $old_rdata_0_n \
    B2 $old_rdata_0_n]
  connect $driver_0 A $read_0_n
}
set old_rdata_1 [pin_net $rdata_1 D]

set select_any [new_net eco_read_select]
gate [spare ${logic_cluster}_aoi21x1_1] $select_any [list A1 $select_id_n A2 $select_status_n B $execute_n]

set read_1 [new_net eco_read_data_1]
gate [spare ${logic_cluster}_oa332x1_2] $read_1 [list A1 $old_rdata_1 A2 $select_any B1 $execute_n B2 $select_status_n \
  B3 $seen C1 $old_rdata_1 C2 $select_any]
connect $rdata_1 D $read_1

# RECORD
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  puts "net: $name [join $pins { }]"
}
write_names $eco_dir/spare_patch.nets.txt [lsort [dict keys $changed]]
write_names $eco_dir/spare_patch.new.txt $created
set handle [open $eco_dir/spare_patch.registers.txt w]
puts $handle "[$flop getName] u_apb_regs.timeout_seen"
close $handle
set handle [open $eco_dir/spare_patch.spares.txt w]
dict for {name master} $used {
  puts $handle "$name\t$master"
}
close $handle
puts "spare patch: [dict size $used] spares used, [dict size $changed] nets changed"

count_changes spare_patch
set handle [open $eco_dir/spare_patch.changes]
set changes [read $handle]
close $handle
foreach kind {added removed moved resized} {
  if {![regexp -line "^$kind (\\d+)$" $changes -> count] || $count != 0} {
    error "spare patch: cells $kind"
  }
}
write_db $eco_dir/2_spare.odb
write_def $eco_dir/2_spare.def
