# Usage: DEF=build/inr_slice/4_place.def IMAGE=runs/inr_slice_placed.png \
#   QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl
# then pngquant, which keeps the picture to about 150 kB.
set platform $::env(FLOW_HOME)/platforms/asap7
set def $::env(DEF)
set image $::env(IMAGE)

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
set handle [open $def]
set text [read $handle 4096]
close $handle
regexp {DESIGN\s+(\S+)\s*;} $text -> design
if {$design eq "bodrum_inr"} {
  foreach block {inr_slice inr_slot_ctrl} {
    read_lef [file dirname $def]/../$block/$block.lef
  }
}
read_def $def

# PICTURE
# Rails and the lower layers hide the cells, so only the straps and pins are
# drawn over them.
set options {}
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4 V5 V6} {
  lappend options [list Layers/$layer false]
}
lappend options {Misc/Instances/Blockages true}
lappend options {Misc/Instances/Pins false}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
set die [[ord::get_db_block] getDieArea]
set longest [expr {max([$die dx], [$die dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$longest / 1000.0}] {*}$arguments $image
