# Usage: MODE=func CORNER=ss [REPORTS=build/signoff] [RUNS="LEVEL=RUN ..."] [PLACED=1] [THREADS=4]
#        <router> -exit scripts/flat_timing.tcl
# A revision names the sign-off run folder of each level, and then only those runs' netlists count.
# Each corner is timed in a session of its own, as sign-off does: with both loaded, the reference pin of
# the port budgets is the register nearest the mean at both corners, not at the one being judged.
set mode $::env(MODE)
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/signoff"}]
set runs {}
foreach entry [expr {[info exists ::env(RUNS)] ? $::env(RUNS) : ""}] {
  dict set runs {*}[split $entry =]
}
set placed [expr {[info exists ::env(PLACED)] && $::env(PLACED)}]
set platform $::env(FLOW_HOME)/platforms/asap7
set top bodrum_inr
set partitions {u_slice0 inr_slice u_slice1 inr_slice u_slice2 inr_slice u_slice3 inr_slice u_slot_ctrl inr_slot_ctrl}
set corners [dict create $::env(CORNER) [dict get {ss SS ff FF} $::env(CORNER)]]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set passed 0
set failed 0
proc verdict {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}
proc finish {} {
  puts "$::passed passed, $::failed failed"
  puts [expr {$::failed ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
  exit [expr {$::failed > 0}]
}

# SOURCES
# A whole sign-off run leaves the final netlist and each corner's extraction.
# Before that, the routed database's netlist and the router's extraction
# stand in, one extraction for either corner. PLACED=1 takes the placed
# netlist without parasitics, for a trial, and fails the parasitics item.
proc sources {level} {
  set run $::reports/[expr {[dict exists $::runs $level] ? [dict get $::runs $level] : $level}]
  if {[file exists $run/layout/final.v]} {
    set spefs {}
    foreach {corner name} $::corners {
      lappend spefs $corner [expr {[file exists $run/parasitics/$name.spef] ? "$run/parasitics/$name.spef" : ""}]
    }
    return [list $run/layout/final.v $spefs]
  }
  if {[dict size $::runs]} {
    return {}
  }
  if {[file exists build/$level/7_final.v]} {
    set spef [expr {[file exists build/$level/7_final.spef] ? "build/$level/7_final.spef" : ""}]
    return [list build/$level/7_final.v [list $::env(CORNER) $spef]]
  }
  if {$::placed && [file exists build/checks/$level/4_place.v]} {
    return [list build/checks/$level/4_place.v [list $::env(CORNER) {}]]
  }
  return {}
}

set netlists {}
set levels [list $top {*}[lsort -unique [dict values $partitions]]]
foreach level $levels {
  set found [sources $level]
  if {$found eq ""} {
    verdict 0 netlist/$level "no final netlist of $level (no sign-off run, no build/$level/7_final.v)"
    continue
  }
  dict set netlists $level $found
  verdict 1 netlist/$level [lindex $found 0]
  foreach {corner spef} [lindex $found 1] {
    verdict [expr {$spef ne ""}] parasitics/$level/$corner [expr {$spef eq "" ? "none" : $spef}]
  }
}
if {[dict size $netlists] != [llength $levels]} {
  finish
}

# LIBRARIES
# Partitions are linked from their netlists, so their own views stay out.
foreach {corner name} $corners {
  set dir $platform/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $dir/asap7sc7p5t_${group}_${vt}_${name}_nldm_${release}.lib.gz
    }
    read_liberty $dir/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
  }
  read_liberty $dir/fakeram_256x128.lib
}

# DESIGN
foreach level [lreverse $levels] {
  read_verilog [lindex [dict get $netlists $level] 0]
}
link_design $top

# CONSTRAINTS
# The top's SDC covers the whole chip once the partitions are flat. The SRAM
# has only a typical view, so it takes the slice SDC's doubled derate here too.
set ::clock_tree_built 1
read_sdc constraints/$top.$mode.sdc
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_propagated_clock [all_clocks]

# PARASITICS
foreach {corner name} $corners {
  set spef [dict get [lindex [dict get $netlists $top] 1] $corner]
  if {$spef ne ""} {
    read_spef $spef
  }
  foreach {instance level} $partitions {
    set spef [dict get [lindex [dict get $netlists $level] 1] $corner]
    if {$spef ne ""} {
      read_spef -path $instance $spef
    }
  }
}

# SLACK
# Each corner's worst setup and hold path, and the worst path that enters or
# leaves a partition, which no level's own run sees.
proc path_ends {path} {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  return "$from to $to"
}
foreach {corner name} $corners {
  foreach {check kind} {setup max hold min} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      verdict 0 $check/$mode/$name "no constrained path"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    verdict [expr {$slack >= 0}] $check/$mode/$name [format "%.1f ps, %s" $slack [path_ends $path]]

    set crossing ""
    foreach path [find_timing_paths -path_delay $kind -group_path_count 2000 -sort_by_slack] {
      set from [get_full_name [get_property $path startpoint]]
      set to [get_full_name [get_property $path endpoint]]
      set from_block [lindex [split $from /] 0]
      set to_block [lindex [split $to /] 0]
      if {$from_block ne $to_block && ([dict exists $partitions $from_block] || [dict exists $partitions $to_block])} {
        set crossing $path
        break
      }
    }
    if {$crossing ne ""} {
      set slack [get_property $crossing slack]
      verdict [expr {$slack >= 0}] $check/$mode/$name/crossing [format "%.1f ps, %s" $slack [path_ends $crossing]]
    } else {
      puts "INFO $check/$mode/$name/crossing: none among the 2000 worst paths"
    }
  }
}

finish
