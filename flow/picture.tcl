source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_DEF)

# Rails and straps cover the cells, so the supply layers are left out of the picture.
set hidden {}
foreach layer {M1 M2 M7 M8 M9 V1 V2 V6 V7 V8} { lappend hidden -display_option [list Layers/$layer false] }
save_image -resolution $::env(FLOW_PICTURE_RESOLUTION) {*}$hidden $::env(FLOW_PICTURE)
