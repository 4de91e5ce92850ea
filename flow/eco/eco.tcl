source flow/common.tcl
source flow/config/$level.tcl
source flow/report_stage.tcl

set revision $::env(ECO_REVISION)
set eco_dir $::env(ECO_DIR)
set base_dir $::env(ECO_BASE)
file mkdir $eco_dir

# Share of the base's cells that may move or change size
set eco_move_limit_pct 2.0

# New flops that one leaf net of a clock tree may take
set eco_leaf_new_max 4

# PARTITION VIEWS
# ECO_BLOCKS gives a partition's folder as NAME=FOLDER. A revised partition brings its own views and GDS,
# the others come from the base.
set block_dirs {}
foreach block $block_cells {
  dict set block_dirs $block build/$block
}
foreach entry [expr {[info exists ::env(ECO_BLOCKS)] ? $::env(ECO_BLOCKS) : ""}] {
  lassign [split $entry =] block folder
  dict set block_dirs $block $folder
}

proc block_gds {block} {
  set folder [dict get $::block_dirs $block]
  foreach stage {5_final 7_final} {
    if {[file exists $folder/$stage.gds]} {
      return $folder/$stage.gds
    }
  }
  error "eco: no GDS of $block in $folder"
}

proc read_libraries {{corners {ss ff}}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files [corner_libraries $corner]
    foreach block $::block_cells {
      lappend files [dict get $::block_dirs $block]/$block.$corner.lib
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach block $::block_cells {
    read_lef [dict get $::block_dirs $block]/$block.lef
  }
}

# Masters without signal pins: taps, end caps and fill
proc physical_masters {} {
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
  return $physical
}

proc physical_set {} {
  set names {}
  foreach name [physical_masters] {
    dict set names $name 1
  }
  return $names
}

# CELL RECORD
# One line per cell with signal pins: name, master, place and orientation. The patch writes the base's
# record, and later stages count their changes against it.
proc write_cell_record {path} {
  set physical [physical_set]
  set handle [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $physical $master]} continue
    lassign [$inst getLocation] x y
    puts $handle [join [list [$inst getName] $master $x $y [$inst getOrient]] \t]
  }
  close $handle
}

proc read_cell_record {path} {
  set cells {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    dict set cells [lindex $fields 0] [lrange $fields 1 end]
  }
  close $handle
  return $cells
}

# Cells added, removed, moved and resized against the base, and their share of the base's cells. A cell
# whose master changes flavour or drive counts as resized, and one that also moved counts once as moved.
proc count_changes {stage} {
  set base [read_cell_record $::eco_dir/base_cells.txt]
  set physical [physical_set]
  set added 0
  set moved 0
  set resized 0
  set seen {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $physical $master]} continue
    set name [$inst getName]
    if {![dict exists $base $name]} {
      incr added
      continue
    }
    dict set seen $name 1
    lassign [dict get $base $name] old_master x y orient
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
      incr moved
    } elseif {$master ne $old_master} {
      incr resized
    }
  }
  set removed [expr {[dict size $base] - [dict size $seen]}]
  set share [expr {100.0 * ($moved + $resized) / [dict size $base]}]
  puts [format "%s: %d cells added, %d removed, %d moved, %d resized, moved and resized %.2f%% of %d" \
    $stage $added $removed $moved $resized $share [dict size $base]]
  set handle [open $::eco_dir/$stage.changes w]
  puts $handle "added $added"
  puts $handle "removed $removed"
  puts $handle "moved $moved"
  puts $handle "resized $resized"
  puts $handle "base_cells [dict size $base]"
  puts $handle [format "changed_pct %.3f" $share]
  close $handle
  return $share
}

# NAME LISTS
# One name a line: the cells that the patch added and the nets whose pins it changed
proc read_names {path} {
  set names {}
  if {[file exists $path]} {
    set handle [open $path]
    foreach line [split [read $handle] \n] {
      if {$line ne ""} {
        lappend names $line
      }
    }
    close $handle
  }
  return $names
}

proc write_names {path names} {
  set handle [open $path w]
  foreach name $names {
    puts $handle $name
  }
  close $handle
}

# NETLIST DUMP
# Ports and the signal pins of every cell, one item a line and tab-separated, for the patch planner:
#   port NAME DIRECTION NET
#   inst NAME MASTER
#   pin  MTERM DIRECTION SIGNAL_TYPE NET
proc dump_netlist {path} {
  set physical [physical_set]
  set handle [open $path w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $handle [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] \t]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[dict exists $physical [$master getName]]} continue
    # Spare cells are in neither design, so the plan must neither remove nor reuse them.
    if {[string match spare_* [$inst getName]]} continue
    puts $handle [join [list inst [$inst getName] [$master getName]] \t]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      puts $handle [join [list pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
        [expr {$net eq "NULL" ? "" : [$net getName]}]] \t]
    }
  }
  close $handle
}

# The functional constraints as sign-off reads them, with scan_en held at 0. The base's buffer trees on
# scan_en stay as they are, so the patch has nothing to repair there.
proc read_functional_constraints {} {
  read_sdc constraints/$::level.func.sdc
  source $::platform/setRC.tcl
}

# GDS
# As the base's finishing: the SRAM stays a black box, and partitions come in with their own GDS, the
# revised ones from their ECO folder.
proc merge_gds {def out} {
  set merge [list $::env(PYTHON_EXE) scripts/merge_gds.py --def $def --top $::level \
    --tech $::platform/KLayout/asap7.lyt --out $out --black-box $::gds_black_boxes --lef $::tech_lef]
  foreach lef $::cell_lefs {
    lappend merge --lef $lef
  }
  foreach block $::block_cells {
    lappend merge --lef [dict get $::block_dirs $block]/$block.lef --block [block_gds $block]
  }
  foreach vt {R L SL} {
    lappend merge --cells $::platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
  }
  puts [exec {*}$merge 2>@ stderr]
}
