# Layout picture

source flow/views.tcl
foreach file $lef_files { read_lef $file }
read_def $::env(PICTURE_DEF)

# Show cells and pins, not the grid
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution 0.2 {*}$options $::env(PICTURE_PNG)
