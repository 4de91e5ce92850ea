source flow/config/outline.tcl

# FLOORPLAN
set die_box [list 0 0 $slice_width $partition_height]
set core_box [list $partition_margin_x $partition_margin_y \
  [expr {$partition_margin_x + $slice_core_width}] [expr {$partition_margin_y + $core_height}]]
set utilization_target $slice_utilization
set signal_layers M1-M6

# MACROS
# Bank 1 is the lower tier and bank 0 the upper one. Lanes 0 to 3 sit in the
# west column, mirrored so that their pins face the datapath, and lanes 4 to 7
# in the east column. The stack leaves a band for the input queue at the south
# and a narrower one for the result FIFO at the north.
set macro_halo 2.0
set south_band 12.15
set macro_width 16.72
set macro_height 84.0
set west_x [lindex $core_box 0]
set east_x [expr {[lindex $core_box 0] + floor(($slice_core_width - $macro_width) / $site_width) * $site_width}]
set tier0_y [expr {[lindex $core_box 1] + $south_band}]
set tier1_y [expr {$tier0_y + ceil($macro_height / $row_height) * $row_height}]
set macro_places [list \
  [list fakeram_256x128 {*u_bank1_low*u_macro} $west_x $tier0_y MY] \
  [list fakeram_256x128 {*u_bank1_high*u_macro} $east_x $tier0_y R0] \
  [list fakeram_256x128 {*u_bank0_low*u_macro} $west_x $tier1_y MY] \
  [list fakeram_256x128 {*u_bank0_high*u_macro} $east_x $tier1_y R0]]

# PINS
# Ingress and commands enter from the top's south strip and results leave
# into its north strip. Each data half faces its own macro column. clk,
# rst_n and scan_en enter at the middle of the south edge, where their trees
# start closest to every sink. The chains are stitched in strips from south
# to north, so they enter at the south-west corner and leave at the
# north-west corner, the side of the top's scan ports.
set hor_pin_layer M4
# Pins alternate between M3 and M5. On M5 alone, the margin run's cut left
# one track too few at the pin edges where the command word enters a slice
# and where the records leave the controller.
set ver_pin_layer {M3 M5}
set middle [expr {$slice_width / 2}]
set pin_groups [list \
  [list bottom 1.0 5.0 {scan_in}] \
  [list bottom 6.0 [expr {$middle - 12.5}] {in_data[0:63]}] \
  [list bottom [expr {$middle - 12.0}] [expr {$middle + 12.0}] \
    {in_valid cmd_beat_* cmd_drain_* clk rst_n scan_en in_credit drain_credit}] \
  [list bottom [expr {$middle + 12.5}] [expr {$slice_width - 6.0}] {in_data[64:127]}] \
  [list top 1.0 5.0 {scan_out}] \
  [list top 6.0 [expr {$middle - 3.0}] {res_data[0:63]}] \
  [list top [expr {$middle - 2.5}] [expr {$middle + 2.5}] {res_valid res_pop}] \
  [list top [expr {$middle + 3.0}] [expr {$slice_width - 6.0}] {res_data[64:127]}]]

# POWER GRID
# M5 and M6 straps carry the supply out of the partition and are its pins.
set grid_pin_layers {M5 M6}
set grid_sram_masters fakeram_256x128
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 1.0
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 1.0
set sram_m5_pitch 2.16

# PLACEMENT
set cell_regions {}
# Spare clusters on a grid of three columns and six rows over the band
# between the macro columns, which holds the datapath.
set spare_areas [list [list [list [expr {$west_x + $macro_width + $macro_halo}] [lindex $core_box 1] \
  [expr {$east_x - $macro_halo}] [lindex $core_box 3]] 3 6 {clk}]]
set density_screens {}
set place_density 0.60
set max_fanout 32
set fanout_ports {scan_en rst_n}

# CLOCK TREE
# The platform prices clock wires at 51 ohm/um, well above M5, where the
# tree's trunks run. The SRAMs come off the clock net for the tree and then
# join the register tree beside them.
set clock_wire_layer M5
set cts_buffers {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_max_skew 30
set port_buffer BUFx2_ASAP7_75t_R        ;# for ports that meet logic directly
set cts_detached_masters {fakeram_256x128}
# Every SRAM input needs 50 ps of hold. Clocked level with the write register
# that drives it, the write data took 865 hold buffers, which toggle with the
# sums and drew 0.53 mW of the slice's 37.05 mW in release 2.2. Fed two
# buffers above the leaf, the SRAM's edge comes about 40 ps ahead at FF, which
# covers that hold, and the read path from the SRAM gains the same. Its own
# inputs come from registers beside it with several hundred picoseconds of
# setup to spare.
set sram_clock_levels 4
set plain_clock_masters {}
# Repair works on every path under 90 ps, not only on misses, because the
# slice must stay within 10 ps of release 2.0's +89.3 ps at SS in sign-off.
set setup_margin 90
# The routed wires took 11 ps of hold from the global route's estimate at a
# scan input, so hold is repaired to 15 ps here.
set hold_margin 15

# ROUTING
# The slice fills about 15% of its routing capacity, but the east macros'
# pin faces meet where the two tiers touch, and there the platform's 0.25
# left one gcell edge over, on M3, M4 or M5 from run to run. The derate is
# cut to 0.10.
set clock_route_bottom M4
set macro_pin_tracks {fakeram_256x128 M4}
set route_adjustment 0.10
set route_layer_adjustments {}

# FINISH
# Each threshold voltage has fillers of its own, which the placer matches to
# the cells beside each gap.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set gds_black_boxes {fakeram_256x128}
