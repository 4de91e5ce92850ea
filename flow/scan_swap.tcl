# SCAN SWAP
# Every flop becomes its scan twin, but for the reset synchronizers, whose flops have an asynchronous clear
# and no twin. The twins keep the QN output of the plain flops, so no net changes polarity.
set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

set scan_enable_port [$scan_block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan swap: $::env(LEVEL) has no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $scan_block scan_en]
  $scan_enable_port connect $scan_enable_net
}

set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set swapped 0
set kept 0
set missing {}
foreach inst [$scan_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master]} {
    incr kept
    continue
  }
  if {![regexp {^(DFF[HL]Q\w*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} continue
  if {![dict exists $scan_twins $base]} {
    lappend missing "[$inst getName] ($master)"
    continue
  }
  set twin [$scan_db findMaster [dict get $scan_twins $base]_ASAP7_75t_$flavour]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $scan_block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}

if {[llength $missing]} {
  error "scan swap: [llength $missing] flops have no scan twin, such as [lrange $missing 0 4]"
}
puts "scan swap: $swapped flops replaced by scan flops, $kept reset synchronizer flops kept"
