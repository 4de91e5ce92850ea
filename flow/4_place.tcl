source flow/common.tcl
source flow/config/$level.tcl

read_libraries
read_db $build/3_pdn.odb
read_constraints
set_dont_use $dont_use_cells

# REGIONS
# Registers that the plan puts at a given place are held to a small box
# there, which other cells may share. Entries of one name share one region.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set region_groups {}
foreach entry $cell_regions {
  lassign $entry name pattern box
  if {[dict exists $region_groups $name]} {
    set group [dict get $region_groups $name]
  } else {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    dict set region_groups $name $group
  }
  set members 0
  foreach inst [[ord::get_db_block] getInsts] {
    # Names from escaped identifiers keep their backslashes in the database.
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "place: region $name holds no instance of $pattern"
  }
  puts "place: region $name holds $members instances"
}

# DENSITY SCREENS
# Partial blockages cap the cell density in a box, so that logic that would
# pack there spreads along the strip and leaves its routing room. They are
# soft, so that the taps and end caps already in the box stay legal. A
# screen at 0% keeps every later cell out too: it is a hard blockage, which
# the legalizer of every later stage and of the revisions also obeys.
foreach entry $density_screens {
  lassign $entry box percent
  lassign $box x0 y0 x1 y1
  set screen [odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$percent > 0} {
    $screen setMaxDensity $percent
    $screen setSoft
    puts "place: density screen at $box, at most $percent%"
  } else {
    puts "place: placement blockage at $box"
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SPARES AND SCAN
source flow/spares.tcl
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density

# REPAIR
# The fanout bound on the test and reset ports gives them buffer trees. On
# the whole design it would also split datapath nets with slow buffers.
set_max_fanout $max_fanout [get_ports $fanout_ports]
estimate_parasitics -placement
repair_design
# Across the top the repair above leaves long wires on small slew buffers,
# so the setup repair follows it before legalization.
repair_timing -setup

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
# SS is the slower corner, so the design's worst slack is the SS slack.
puts "place: worst setup slack at ss [format %.1f [worst_slack -max -corner ss]] ps"
report_wns
report_tns
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Buffer trees of the test and reset ports, walked from the port
foreach port $fanout_ports {
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  set nets [list $root]
  set buffers 0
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
        incr buffers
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
  puts "place: $port tree of $buffers buffers and inverters to $sinks pins, widest net $widest loads"
  if {[llength [$root getITerms]] > $max_fanout} {
    error "place: $port drives [llength [$root getITerms]] pins without a buffer tree"
  }
}

write_db $build/4_place.odb
write_def $build/4_place.def
