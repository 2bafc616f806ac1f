# PICTURES
# The layout tool writes DEF for this viewer. One picture of the whole level, and one of a part
# at full detail where FLOW_IMAGE_AREA gives it.

foreach lef [concat $::env(KIT_LEFS) $::env(FLOW_BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)
set images $::env(FLOW_IMAGES)
set name [file rootname [file tail $::env(FLOW_DEF)]]
if {[info exists ::env(FLOW_IMAGE_NAME)]} {
    set name $::env(FLOW_IMAGE_NAME)
}
set width 1600
if {[info exists ::env(FLOW_IMAGE_WIDTH)]} {
    set width $::env(FLOW_IMAGE_WIDTH)
}

# Cells and pins without the rails and the upper straps
set hidden_layers {}
foreach layer {M1 M2 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden_layers -display_option [list Layers/$layer false]
}
save_image -width $width {*}$hidden_layers $images/$name.png

# Lower left first, in um
if {[info exists ::env(FLOW_IMAGE_AREA)]} {
    save_image -width $width -area $::env(FLOW_IMAGE_AREA) {*}$hidden_layers $images/${name}_detail.png
}
