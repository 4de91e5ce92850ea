source flow/common.tcl
source flow/config/$level.tcl

read_libraries
read_db $build/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
# Rail vias, capped where the config asks
if {[info exists rail_via_columns]} {
  add_pdn_connect -grid core -layers {M2 M5} -max_columns $rail_via_columns
} else {
  add_pdn_connect -grid core -layers {M2 M5}
}
add_pdn_connect -grid core -layers {M5 M6}
if {[info exists m7_width]} {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
    -starts_with POWER
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m7_cut_pitch
}

# MACRO GRIDS
# The SRAM supply pins run along M4 across the whole macro. Denser M5 straps
# over it reach them and join the core's M6 straps.
foreach master $grid_sram_masters {
  define_pdn_grid -name sram_$master -voltage_domains CORE -macro -cells $master \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_stripe -grid sram_$master -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $sram_m5_pitch -offset [expr {$sram_m5_pitch / 2}]
  add_pdn_connect -grid sram_$master -layers {M4 M5}
  add_pdn_connect -grid sram_$master -layers {M5 M6}
}

# Hardened partitions bring their own grid up to M6 straps, which the top's
# M7 straps cross.
foreach master $block_cells {
  define_pdn_grid -name block_$master -voltage_domains CORE -macro -cells $master \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid block_$master -layers {M6 M7} -cut_pitch $m7_cut_pitch
}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/3_pdn.odb
