# Routed layout picture

source flow/views.tcl
foreach file $lef_files { read_lef $file }
read_def $::env(PICTURE_DEF)

# Show cells and signal wires, not the grid or the fill
set options {}
foreach layer {M1 M8 M9 V1 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option [list "Instances/Physical/Fill cell" false]
save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
