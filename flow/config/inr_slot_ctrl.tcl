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
# two slices each way. Records, frees and status meet the event queue and
# registers in the north strip. Requests also arrive from the north: the
# request queue sits in the west strip, and the north strip carries them
# across the slices, away from the ingress and command wiring in the south
# strip. The configuration register comes the same way from the APB block.
set hor_pin_layer M4
set ver_pin_layer M5
set middle [expr {$ctrl_width / 2}]
set pin_groups [list \
  [list bottom 0.5 2.0 {scan_in}] \
  [list bottom 2.2 [expr {$middle - 1.4}] {desc_*}] \
  [list bottom [expr {$middle - 1.2}] [expr {$middle + 1.2}] {clk rst_n scan_en}] \
  [list bottom [expr {$middle + 1.4}] [expr {$ctrl_width - 0.5}] {cmd_beat_* cmd_drain_* drain_credit}] \
  [list top 0.5 2.0 {scan_out}] \
  [list top 2.2 [expr {$middle - 0.1}] {open_* cfg_tick_div}] \
  [list top [expr {$middle + 0.1}] [expr {$ctrl_width - 0.5}] {free_* rec_* stat_*}]]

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
set place_density 0.70
set max_fanout 32
set fanout_ports {scan_en rst_n}
