source flow/config/outline.tcl

# FLOORPLAN
set die_box [list 0 0 $die_width $die_height]
set core_box [list $top_margin $top_margin \
  [expr {$top_margin + floor(($die_width - 2 * $top_margin) / $site_width) * $site_width}] \
  [expr {$top_margin + floor(($die_height - 2 * $top_margin) / $row_height) * $row_height}]]
set signal_layers M1-M7
set block_cells {inr_slice inr_slot_ctrl}

# PARTITIONS
# The slot controller sits in the middle of the row, so that the command
# word fans out two slices each way.
set macro_halo 1.0
set macro_places {}
foreach name $partition_order x $partition_x {
  set master [expr {$name eq "u_slot_ctrl" ? "inr_slot_ctrl" : "inr_slice"}]
  lappend macro_places [list $master $name $x $row_y R0]
}
proc partition_x {name} {
  return [lindex $::partition_x [lsearch $::partition_order $name]]
}

# NIC TRACKS
# Every third M7 track over the die belongs to the NIC's transmit bus. The
# first M7 track lies 0.016 um from the origin at a pitch of 0.064 um, and
# the NIC takes the third of each three.
set nic_track_pitch 0.192
set nic_track_offset 0.144

# PINS
# Ingress comes in on the south edge with each data quarter under its slice
# and the descriptor and handshake under the controller. Egress and events
# leave on the north edge over the middle of the row. Requests, APB, resets
# and test ports come in on the west edge beside the west strip.
set hor_pin_layer M4
set ver_pin_layer M5
set pin_groups {}
foreach index {0 1 2 3} {
  set x [partition_x u_slice$index]
  lappend pin_groups [list bottom [expr {$x + 2.0}] [expr {$x + $slice_width - 2.0}] \
    [list "s_axis_tdata\[[expr {128 * $index}]:[expr {128 * $index + 127}]\]"]]
}
set x [partition_x u_slot_ctrl]
lappend pin_groups [list bottom [expr {$x + 0.5}] [expr {$x + $ctrl_width - 0.5}] {s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready clk}]
# Egress data bit j (j < 128) joins bit j of slices 0 and 2, and bit j + 128
# joins slices 1 and 3, so every bit already runs along the strip past the
# middle of the row. The pins are spread one to a slot, the low half over
# slice 1 and the high half over slice 2, and the handshakes and events over
# the controller and its channels. Grouped together they took 34 um of the
# edge, and the strip overflowed beside them.
proc spread_pins {edge from to ports} {
  set step [expr {($to - $from) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set x [expr {$from + $index * $step}]
    lappend ::pin_groups [list $edge $x [expr {$x + $step}] [list $port]]
    incr index
  }
}
proc bits {name first last} {
  set ports {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend ports "$name\[$bit:$bit\]"
  }
  return $ports
}
set x [partition_x u_slice1]
spread_pins top [expr {$x + 1.0}] [expr {$x + $slice_width - 1.0}] [bits m_axis_tdata 0 127]
set x [partition_x u_slice2]
spread_pins top [expr {$x + 1.0}] [expr {$x + $slice_width - 1.0}] [bits m_axis_tdata 128 255]
spread_pins top [expr {[partition_x u_slice1] + $slice_width + 0.5}] [expr {[partition_x u_slice2] - 0.5}] \
  [concat [bits m_axis_tuser 0 31] m_axis_tlast m_axis_tvalid m_axis_tready [bits evt_data 0 63] evt_valid evt_ready]
lappend pin_groups [list left [expr {$row_y + 2.0}] [expr {$row_y + 60.0}] {req_*}]
lappend pin_groups [list left [expr {$row_y + 62.0}] [expr {$row_y + 130.0}] {apb_* pclk presetn rst_n}]
lappend pin_groups [list left [expr {$row_y + 132.0}] [expr {$die_height - $top_margin - 4.0}] {test_mode scan_en scan_in scan_out}]

# POWER GRID
# The top's M7 straps are single wires of the least width on two free tracks
# next to each other, VDD on the first and VSS on the second. They join the
# partitions' M6 straps and the strips' own grid.
set grid_pin_layers {M7}
set grid_sram_masters {}
set rail_pitch 0.54
# The strips' straps sit on the router's gcells, which are 0.57 um from the
# die origin, so that each takes every track of its gcell column or row and
# the next ones keep theirs. Straddling two gcells, the old straps (M5 and M6
# at 5.4 um) left thousands of strip edges with one or two free tracks,
# which the margin run must close whole. The M5 pair (0.216 um straps, 0.072
# um apart) fills one column every 9. An M6 pair does not fit in a row, so
# VDD and VSS straps of 0.544 um fill one row each and alternate every 7
# rows. Both carry more metal per um than before (M5 0.084 against 0.044,
# M6 0.136 against 0.107).
set route_gcell 0.57
set m5_width 0.216
set m5_spacing 0.072
set m6_width 0.544
# Values are rounded to the nanometre, so that no strap drifts off its gcell.
proc nanometres {value} {
  return [format %.3f $value]
}
proc gcell_center {from} {
  return [expr {$::route_gcell * (ceil($from / $::route_gcell - 0.5) + 0.5)}]
}
set m5_pitch [nanometres [expr {9 * $route_gcell}]]
set m5_offset [nanometres [expr {[gcell_center [expr {[lindex $core_box 0] + 1.0}]] - ($m5_width + $m5_spacing) / 2 - [lindex $core_box 0]}]]
set m6_pitch [nanometres [expr {14 * $route_gcell}]]
set m6_spacing [nanometres [expr {$m6_pitch / 2 - $m6_width}]]
set m6_offset [nanometres [expr {[gcell_center [expr {[lindex $core_box 1] + 1.0}]] - [lindex $core_box 1]}]]
# The rail vias are capped at two cuts. Uncapped under the wider pair they
# took 8 of the 12 M3 tracks of its column, and the margin run overflowed M3
# above the controller's pins. With three cuts, as under the old 0.12 um
# straps, the column over the controller's west edge kept 4 to 5 tracks
# after the cut, and the revisions' tops overflowed it by one.
set rail_via_columns 2
set m7_width 0.032
set m7_spacing 0.032
set m7_pitch [expr {12 * $nic_track_pitch}]
set m7_first [expr {0.016 + $nic_track_pitch * ceil(([lindex $core_box 0] + 1.0 - 0.016) / $nic_track_pitch)}]
set m7_offset [expr {$m7_first - [lindex $core_box 0]}]
# Vias between M6 and M7 need a wider cut pitch than the grid's default.
set m7_cut_pitch 0.078

# PLACEMENT
# The reset pipeline runs along the south strip. Its second stage sits at the
# channel between slices 0 and 1, and its last stage, which resets all five
# partitions, under the slot controller.
set middle_stage_x [expr {[partition_x u_slice1] - $channel / 2}]
set last_stage_x [expr {[partition_x u_slot_ctrl] + $ctrl_width / 2}]
set south_box [list [lindex $core_box 1] [expr {$row_y - 0.5}]]
# The egress handshake registers sit under the egress pins, over the
# controller. Placed 35 um west of m_axis_tready's pin, they drew the enable
# logic of the egress output gate with them, and that port's path into the
# gate, which is clocked 235 ps ahead of the port registers, came out at
# +75.2 ps. Their box keeps clear of the mouth of the channel west of the
# controller, where the routing stage's buffers around a box centred on the
# die left the margin run 73 edges over. The placer keeps every other cell
# out of a region, so the box takes only the strip's top six rows. Over the
# strip's whole height it held seven cells in 219 um2, and the event queue
# was pushed into the mouth of the channel west of the controller, where the
# margin run then overflowed M3 and M5 by one track.
set egress_x [expr {[partition_x u_slot_ctrl] + 4.0}]
set egress_box [list $egress_x [expr {[lindex $core_box 3] - 6 * $row_height}] [expr {$egress_x + 16.0}] [lindex $core_box 3]]
set cell_regions [list \
  [list egress_control {u_egress.m_axis_tvalid*} $egress_box] \
  [list egress_control {u_egress.m_axis_tlast*} $egress_box] \
  [list egress_control {u_egress.row_valid*} $egress_box] \
  [list egress_control {u_egress.row_half*} $egress_box] \
  [list reset_stage_2 {u_reset_pipe.stage_rst_n\[1\]*} \
    [list [expr {$middle_stage_x - 10}] [lindex $south_box 0] [expr {$middle_stage_x + 10}] [lindex $south_box 1]]] \
  [list reset_stage_3 {u_reset_pipe.stage_rst_n\[2\]*} \
    [list [expr {$last_stage_x - 10}] [lindex $south_box 0] [expr {$last_stage_x + 10}] [lindex $south_box 1]]]]
# The top's own area is strips and channels, which routing fills before
# placement does. At 60% the event queue and the egress merge packed over the
# controller to 60% of the strip, where the controller's records and every
# egress bit meet, and the min_contributors top then overflowed the margin
# run there by 10 layers and 9 edges. At 45% they spread along the strip.
set place_density 0.45
# The event queue then filled the top 20 um of the channels beside the
# controller, and its wires up into the strip crossed the channel's mouth in
# the gcell column at the controller's north-west corner, which the margin
# run overflowed by one to three tracks. Those channel ends are kept clear
# between the end caps of their rows, which stand about 1 um inside the
# channel's edges.
set ctrl_x [partition_x u_slot_ctrl]
set mouth_bottom [expr {$row_y + $partition_height - 20.0}]
set mouth_top [expr {$row_y + $partition_height}]
set density_screens [list \
  [list [list [expr {$ctrl_x - $channel + 1.3}] $mouth_bottom [expr {$ctrl_x - 1.3}] $mouth_top] 0] \
  [list [list [expr {$ctrl_x + $ctrl_width + 1.3}] $mouth_bottom [expr {$ctrl_x + $ctrl_width + $channel - 1.3}] $mouth_top] 0]]
# Spare clusters sit in the three strips, never in the channels, whose
# tracks the margin run holds. Three along the south strip, four along the
# north strip and two in the west strip beside the APB registers, which also
# take a flop on pclk. A north cluster in the middle of the strip sat under
# the egress pins, where the port logic of m_axis_tready spread 34 um wide
# around it, so the four stay clear of the middle eighth.
set row_top [expr {$row_y + $partition_height}]
set spare_areas [list \
  [list [list [lindex $core_box 0] [lindex $core_box 1] [lindex $core_box 2] [expr {$row_y - $macro_halo}]] 3 1 {clk}] \
  [list [list [lindex $core_box 0] [expr {$row_top + $macro_halo}] [lindex $core_box 2] [lindex $core_box 3]] 4 1 {clk}] \
  [list [list [lindex $core_box 0] [expr {$row_y - $macro_halo}] [expr {$row_x - $macro_halo}] [expr {$row_top + $macro_halo}]] 1 2 {clk pclk}]]
# Every function cell must lie within the spare reach of a cluster's middle
# (specification, Spare cells). Halfway up the row, the east half of the
# channel between slices 0 and 1 and the east margin lie beyond it, and in
# release 2.2 the repair placed a scan_en repeater there, 166.8 um from the
# nearest cluster. Each such stretch of the top's own area beside the
# partitions is kept clear, less 5 um for where a cluster lands and for the
# cell's width, between the end caps of its rows.
set spare_reach 165
set reach_allowance 5
set cluster_points {}
foreach area $spare_areas {
  lassign $area box columns rows
  lassign $box x0 y0 x1 y1
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend cluster_points [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
        [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
}
set gaps {}
foreach name [lrange $partition_order 0 end-1] next [lrange $partition_order 1 end] {
  set width [expr {$name eq "u_slot_ctrl" ? $ctrl_width : $slice_width}]
  lappend gaps [list [expr {[partition_x $name] + $width + 1.3}] [expr {[partition_x $next] - 1.3}]]
}
lappend gaps [list [expr {$row_end + 1.3}] [expr {[lindex $core_box 2] - 1.3}]]
foreach gap $gaps {
  lassign $gap gap_x0 gap_x1
  set far_rows {}
  set core_rows [expr {round(([lindex $core_box 3] - [lindex $core_box 1]) / $row_height)}]
  for {set index 0} {$index < $core_rows} {incr index} {
    set y [expr {[lindex $core_box 1] + $index * $row_height}]
    if {$y + $row_height < $row_y || $y > $row_top} continue
    set worst 0.0
    for {set x $gap_x0} {$x <= $gap_x1 + 0.25} {set x [expr {$x + 0.5}]} {
      foreach row_edge [list $y [expr {$y + $row_height}]] {
        set nearest inf
        foreach point $cluster_points {
          set distance [expr {abs(min($x, $gap_x1) - [lindex $point 0]) + abs($row_edge - [lindex $point 1])}]
          set nearest [expr {min($nearest, $distance)}]
        }
        set worst [expr {max($worst, $nearest)}]
      }
    }
    if {$worst > $spare_reach - $reach_allowance} {
      lappend far_rows $y
    }
  }
  if {[llength $far_rows]} {
    set far_bottom [format %.3f [lindex $far_rows 0]]
    set far_top [format %.3f [expr {[lindex $far_rows end] + $row_height}]]
    if {[llength $far_rows] != round(($far_top - $far_bottom) / $row_height)} {
      error "config: the stretch beyond the spare reach between x $gap_x0 and $gap_x1 is not one piece"
    }
    lappend density_screens [list [list [format %.3f $gap_x0] $far_bottom [format %.3f $gap_x1] $far_top] 0]
  }
}
# A revision's new cells in the top are spread before they are legalized:
# left at the mean of their pins, the min_contributors logic and its slew
# buffers packed at the controller's north-west corner, where the margin
# run then overflowed by 2 layers and 1 edge.
set eco_spread 1
set max_fanout 32
set fanout_ports {scan_en test_mode rst_n presetn}

# CLOCK TREE
# The platform prices clock wires at 51 ohm/um, well above M5, where the
# tree's trunks run.
set clock_wire_layer M5
set cts_buffers {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_max_skew 30
set port_buffer BUFx2_ASAP7_75t_R        ;# for ports that meet logic directly
# The setup repair after the tree once took out the buffers behind
# apb_penable and presetn, which then met gates directly. The buffers that
# stand behind the ports after the tree are kept from then on.
set keep_port_buffers 1
set cts_detached_masters {}
set sram_clock_levels 0
set plain_clock_masters {inr_slice inr_slot_ctrl}
set setup_margin 10
# Scan paths between the branches of two clock gates lost 7 ps of hold from
# the global routes to the extracted wires.
set hold_margin 15
# Hold repair had put a hold buffer (58 ps at SS) on m_axis_tready's port
# net, in front of the egress clock gate's enable, which then came out at
# +63.8 ps. Hold buffers keep 90 ps of setup slack, so they go on the
# branches that need them.
set hold_setup_margin 90
# The port budgets count from the mean clock arrival at the registers. The
# top's own layout sees only its own registers, but four fifths of the
# engine's registers lie in the partitions, whose trees end about 20 ps
# later at FF. Flat timing of the 1de3500 layouts put that mean 18.4 ps
# after the top's, and m_axis_tuser[11] missed hold there by 9.2 ps while the
# top alone passed it by 9.2 ps. Output hold is repaired against the later
# reference, and the other budgets are far from binding. With 20 ps the
# flat reference came 25 ps late on the next layout, and the extracted
# wires took 8 ps more than the repair had counted, which left +2.1 ps.
# Since the slices' SRAMs hang higher on their trees, their registers end
# later against the top's, and with 30 ps evt_data[7] missed flat hold at FF
# by 12.1 ps on the sign-off extraction (1.6 ps on the router's). With 47 ps
# the router's extraction gives the event port +24.7 ps. A trial at 55 ps
# left the top's setup at SS 21 ps lower at the clock tree stage.
set port_hold_offset 47
set port_hold_ports {s_axis_tready req_ready m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid evt_data* evt_valid}

# ROUTING
# The NIC's tracks are blocked by obstructions that are narrower than a wire,
# so the global router counts them as free. M7 is derated by a third more
# than the other layers. All 256 egress bits cross the middle of the north
# strip on M2, M4 and M6 alone, so the horizontal layers keep their full
# capacity. With the platform's derate on them, 1,025 gcell edges there were
# over with the strip at 8.6 um, and 211 at 10.7 um.
set clock_route_bottom M4
set macro_pin_tracks {}
set route_adjustment 0.25
set route_layer_adjustments [list M7 [expr {1 - (1 - $route_adjustment) * 2.0 / 3}] M2 0 M4 0 M6 0]

# FINISH
# Each threshold voltage has fillers of its own, which the placer matches to
# the cells beside each gap.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set gds_black_boxes {fakeram_256x128}
