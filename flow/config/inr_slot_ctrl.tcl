source flow/config/outline.tcl

# FLOORPLAN
set die_box [list 0 0 $ctrl_width $partition_height]
set core_box [list $partition_margin_x $partition_margin_y \
  [expr {$partition_margin_x + $ctrl_core_width}] [expr {$partition_margin_y + $core_height}]]
set utilization_target $ctrl_utilization
set signal_layers M1-M6

# MACROS
set macro_places {}
set macro_halo 2.0

# PINS
# Descriptors come up from the ingress registers under the controller, and
# the command word goes down into the top's south strip, which fans it out
# two slices each way. Requests and the tick divider also enter from the
# south: they come from the west strip, and the south strip carries little
# across the row besides the command word, while the north strip gathers
# the 512 result bits towards the egress pins. Records, frees and status
# meet the event queue and registers in the north strip.
set hor_pin_layer M4
# Pins alternate between M3 and M5. On M5 alone, the margin run's cut left
# one track too few at the pin edges where the command word enters a slice
# and where the records leave the controller.
set ver_pin_layer {M3 M5}
# The scan outputs leave from the middle of the north edge. At its west
# corner, beside the mouth of the channel, they left the margin run one
# track over there.
set pin_groups [list \
  [list bottom 0.3 1.5 {scan_in}] \
  [list bottom 1.6 9.0 {open_* cfg_tick_div}] \
  [list bottom 9.1 9.6 {clk rst_n scan_en}] \
  [list bottom 9.7 12.9 {desc_*}] \
  [list bottom 13.0 [expr {$ctrl_width - 0.3}] {cmd_beat_* cmd_drain_* drain_credit}] \
  [list top 0.3 13.0 {rec_*}] \
  [list top 13.1 14.3 {scan_out}] \
  [list top 14.4 [expr {$ctrl_width - 0.3}] {free_* stat_*}]]

# POWER GRID
# M5 and M6 straps carry the supply out of the partition and are its pins.
set grid_pin_layers {M5 M6}
set grid_sram_masters {}
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 1.0
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 1.0

# PLACEMENT
set cell_regions {}
# Spare clusters in one column of seven over the core
set spare_areas [list [list $core_box 1 7 {clk}]]
set density_screens {}
set place_density 0.70
set max_fanout 32
set fanout_ports {scan_en rst_n}

# CLOCK TREE
# The platform prices clock wires at 51 ohm/um, well above M5, where the
# tree's trunks run.
set clock_wire_layer M5
set cts_buffers {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_max_skew 30
set port_buffer BUFx2_ASAP7_75t_R        ;# for ports that meet logic directly
set cts_detached_masters {}
set sram_clock_levels 0
set plain_clock_masters {}
set setup_margin 10
set hold_margin 10

# ROUTING
# Nearly every net of a partition 20 um wide runs north and south, so the
# vertical layers carry the load, most of all in the band of the slot
# multiplexers at 116 to 122 um. M3 and M5 keep their full capacity in the
# global route, and so does M2: with the output buffers beside the north pins
# one M2 edge in the slot band went over at the platform's 0.25 and still at
# 0.1. M2 there carries short pin hops between neighbouring cells, which
# detailed routing packs closer than any derate assumes.
set clock_route_bottom M4
set macro_pin_tracks {}
set route_adjustment 0.25
set route_layer_adjustments {M2 0 M3 0 M5 0}

# FINISH
# Each threshold voltage has fillers of its own, which the placer matches to
# the cells beside each gap.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set gds_black_boxes {fakeram_256x128}
