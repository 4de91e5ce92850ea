set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $build

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# PLATFORM VIEWS
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef]

proc corner_libraries {corner} {
  set dir $::platform/lib/NLDM
  set tag [dict get {ss SS tt TT ff FF} $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib.gz
    }
    lappend files $dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # The SRAM has a typical view only, read at both corners
  lappend files $dir/fakeram_256x128.lib
  return $files
}

# Hardened partitions add their own views through block_views in the config
proc read_libraries {{corners {ss ff}}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files [corner_libraries $corner]
    foreach block $::block_cells {
      lappend files build/$block/$block.$corner.lib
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
    read_lef build/$block/$block.lef
  }
}

proc read_constraints {{mode func}} {
  read_sdc constraints/$::level.$mode.sdc
  # The functional mode holds scan_en at 0. The flow frees it again, so that repair builds its buffer tree
  # and the scan data paths into the SI pins get hold repair, as the shift mode times them. The test program
  # changes scan_en only while the clocks are stopped, so no edge ever samples it in transition, and its own
  # paths are false for setup and hold alike.
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay -clock clk 0 [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
  }
  source $::platform/setRC.tcl
}

# CELL CHOICE
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
# The kit's hold buffers fall under the fractional-drive pattern above, but
# each carries two to four times the delay of a BUFx2 on one sink. Hold repair
# may take the RVT ones, which nearly halved the slice's second round of hold
# buffers on its scan paths, while every other repair keeps to the list.
set hold_buffer_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# A level that sets hold_setup_margin keeps that much setup slack on every
# path that hold repair buffers, so that a hold buffer lands on the branch
# that needs it and not on a port net shared with a setup-critical branch.
#
# A level that sets port_hold_offset repairs the hold of its output ports
# against a reference that much later than the one its constraints measure
# (::core, the registers' mean clock arrival), and sets the budget back after.
proc repair_hold {margin} {
  unset_dont_use [get_lib_cells $::hold_buffer_cells]
  if {[info exists ::port_hold_offset]} {
    set ports [get_ports $::port_hold_ports]
    set_output_delay {*}$::core -min [expr {-$::port_hold_offset}] $ports
  }
  if {[info exists ::hold_setup_margin]} {
    repair_timing -hold -hold_margin $margin -setup_margin $::hold_setup_margin
  } else {
    repair_timing -hold -hold_margin $margin
  }
  if {[info exists ::port_hold_offset]} {
    set_output_delay {*}$::core -min 0 $ports
  }
  set_dont_use $::dont_use_cells
}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set block_cells {}

# SPARE CELLS
# The mix of one cluster, derived in the specification from the revisions'
# patches. The kit has no 2:1 mux, so AO22 stands in for one. The buffer
# repeats a net from cluster to cluster, which the x1 gates cannot drive.
set spare_gate_cells {}
foreach cell {INVx1 INVx1 NAND2x1 NOR2x1 AND2x2 AND4x1 AO22x1 AO32x1 OAI22x1 OA332x1 OA332x1 AOI21x1 BUFx4f} {
  lappend spare_gate_cells ${cell}_ASAP7_75t_R
}
set spare_flop_cell SDFHx1_ASAP7_75t_R
set spare_tie_cell TIELOx1_ASAP7_75t_R
